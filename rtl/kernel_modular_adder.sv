// Modular adder

module kernel_modular_adder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic [WIDTH:0]   addend_less,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH:0] plain;
  logic [WIDTH:0] wrapped;

  // Form both candidates in parallel so that the loop holds one adder delay.
  // addend_less is the addend minus the modulus, in two's complement.
  assign plain = {1'b0, augend} + {1'b0, addend};
  assign wrapped = {1'b0, augend} + addend_less;

  assign sum = wrapped[WIDTH] ? plain[WIDTH-1:0] : wrapped[WIDTH-1:0];

endmodule
