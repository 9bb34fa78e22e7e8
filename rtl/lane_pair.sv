// Lane pair

module lane_pair
  import ester_dft_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // lane read register and twiddle read register
  input  logic          in_valid,
  input  logic [63:0]   in_word,
  input  kernel_token_t in_token,
  input  twiddle_t      in_twiddle,

  // kernel output register
  output logic          out_valid,
  output logic [63:0]   out_word,
  output kernel_token_t out_token
);

endmodule
