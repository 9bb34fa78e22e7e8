// Kernel pass sequencer

module kernel_sequencer
  import ester_dft_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // kernel table, held by the set manager
  input  logic                              kernel_start,
  input  logic [4:0]                        kernel_user_count,
  output logic [3:0]                        kernel_read_index,
  input  user_entry_t                       kernel_read_entry,
  output logic                              kernel_exponent_write,
  output logic [3:0]                        kernel_exponent_index,
  output logic [4:0]                        kernel_exponent,
  output logic                              kernel_done,

  // reads, address register stage
  output logic [PAIRS-1:0]                  read_valid,
  output logic [PAIRS-1:0][WORD_BITS-1:0]   read_word,
  output kernel_token_t [PAIRS-1:0]         read_token,
  input  logic                              read_stall,

  // twiddle requests, address register stage
  output logic [PAIRS-1:0]                  twiddle_valid,
  output logic [PAIRS-1:0][1:0]             twiddle_table,
  output logic [PAIRS-1:0][9:0]             twiddle_exponent,

  // lane pair outputs, kernel output register stage
  input  logic [PAIRS-1:0]                  write_valid,
  input  logic [PAIRS-1:0][63:0]            write_word,
  input  kernel_token_t [PAIRS-1:0]         write_token,

  // clock enables of the lane pairs and the twiddle unit
  output logic [PAIRS-1:0]                  pair_active,
  output logic                              twiddle_active
);

endmodule
