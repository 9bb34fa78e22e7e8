// Twiddle unit

module twiddle_unit
  import ester_dft_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  // requests, address register stage
  input  logic [PAIRS-1:0]                        request_valid,
  input  logic [PAIRS-1:0][1:0]                   request_table,
  input  logic [PAIRS-1:0][9:0]                   request_exponent,

  // twiddle read registers, aligned with the lane read registers
  output twiddle_t [PAIRS-1:0]                    twiddle,

  // table loads from the register file
  input  logic                                    load_valid,
  input  logic                                    load_bank,
  input  logic [ROW_BITS-1:0]                     load_row,
  input  logic [63:0]                             load_data,

  // bank requests, registered inside each bank wrapper
  output logic [TWIDDLE_BANKS-1:0]                bank_enable,
  output logic [TWIDDLE_BANKS-1:0]                bank_write,
  output logic [TWIDDLE_BANKS-1:0][ROW_BITS-1:0]  bank_row,
  output logic [TWIDDLE_BANKS-1:0][63:0]          bank_write_data,
  input  logic [TWIDDLE_BANKS-1:0][63:0]          bank_read_data
);

endmodule
