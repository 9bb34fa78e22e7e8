// Kernel element address generator

module kernel_address_generator (
  input  logic        clk,

  // butterfly start
  input  logic        load,
  input  logic [11:0] start_address,
  input  logic [9:0]  start_twiddle,
  input  logic [9:0]  twiddle_step,
  input  logic [10:0] twiddle_modulus,

  // element step
  input  logic        advance,
  input  logic [11:0] stride,
  input  logic [12:0] stride_less,

  output logic [11:0] address,
  output logic [9:0]  twiddle
);

  logic [9:0]  step;
  logic [10:0] step_less;
  logic [11:0] address_sum;
  logic [9:0]  twiddle_sum;

  kernel_modular_adder #(.WIDTH(12)) address_adder (
    .augend      (address),
    .addend      (stride),
    .addend_less (stride_less),
    .sum         (address_sum)
  );

  kernel_modular_adder #(.WIDTH(10)) twiddle_adder (
    .augend      (twiddle),
    .addend      (step),
    .addend_less (step_less),
    .sum         (twiddle_sum)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      address <= start_address;
      twiddle <= start_twiddle;
      step <= twiddle_step;
      step_less <= {1'b0, twiddle_step} - twiddle_modulus;
    end else if (advance) begin
      address <= address_sum;
      twiddle <= twiddle_sum;
    end
  end

endmodule
