// Bank crossbar

module crossbar
  import ester_dft_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  kernel_set,

  // kernel reads, address register stage
  input  logic [PAIRS-1:0]                      read_valid,
  input  logic [PAIRS-1:0][WORD_BITS-1:0]       read_word,
  input  kernel_token_t [PAIRS-1:0]             read_token,
  output logic                                  read_stall,

  // lane read registers
  output logic [PAIRS-1:0]                      lane_read_valid,
  output logic [PAIRS-1:0][63:0]                lane_read_word,
  output kernel_token_t [PAIRS-1:0]             lane_read_token,

  // kernel writes, kernel output register stage
  input  logic [PAIRS-1:0]                      write_valid,
  input  logic [PAIRS-1:0][63:0]                write_word,
  input  kernel_token_t [PAIRS-1:0]             write_token,

  // fill writes to the idle set, from the fill's write register
  input  logic                                  fill_valid,
  input  logic [WORD_BITS-1:0]                  fill_word,
  input  logic [63:0]                           fill_data,

  // drain reads from the idle set, from the drain's address register
  input  logic                                  drain_valid,
  input  logic [WORD_BITS-1:0]                  drain_word,
  input  logic [3:0]                            drain_tag,
  output logic                                  drain_stall,
  output logic                                  drain_read_valid,
  output logic [63:0]                           drain_read_data,
  output logic [3:0]                            drain_read_tag,

  // bank requests, registered inside each bank wrapper
  output logic [DATA_BANKS-1:0]                 bank_enable,
  output logic [DATA_BANKS-1:0]                 bank_write,
  output logic [DATA_BANKS-1:0][ROW_BITS-1:0]   bank_row,
  output logic [DATA_BANKS-1:0][63:0]           bank_write_data,
  input  logic [DATA_BANKS-1:0][63:0]           bank_read_data
);

endmodule
