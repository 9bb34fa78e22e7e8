// Twiddle rotator

module twiddle_rotator (
  input  logic                clk,

  // butterfly output and its twiddle
  input  logic                multiply,
  input  logic signed [18:0]  value_real,
  input  logic signed [18:0]  value_imaginary,
  input  logic signed [15:0]  cosine,
  input  logic signed [15:0]  sine,
  input  logic                unity,
  input  logic [1:0]          multiply_scale,

  // rounding and saturation
  input  logic                round,
  input  logic [1:0]          round_scale,
  output logic [31:0]         result
);

  logic signed [18:0] unity_real;
  logic signed [18:0] unity_imaginary;
  logic [35:0]        tree_sum [2];
  logic [35:0]        tree_carry [2];
  logic [35:0]        held_sum [2];
  logic [35:0]        held_carry [2];

  // Add X << 15 for a unit twiddle, whose cosine and sine arrive as zero, so
  // that rnd(Z, 15 + s) gives rnd(X, s) exactly.
  assign unity_real = unity ? value_real : '0;
  assign unity_imaginary = unity ? value_imaginary : '0;

  // Zr = Xr C - Xi S
  twiddle_tree u_real (
    .multiplicand_a (value_real),
    .multiplier_a   (cosine),
    .multiplicand_b (value_imaginary),
    .multiplier_b   (sine),
    .negate_b       (1'b1),
    .unity_value    (unity_real),
    .scale          (multiply_scale),
    .sum            (tree_sum[0]),
    .carry          (tree_carry[0])
  );

  // Zi = Xr S + Xi C
  twiddle_tree u_imaginary (
    .multiplicand_a (value_real),
    .multiplier_a   (sine),
    .multiplicand_b (value_imaginary),
    .multiplier_b   (cosine),
    .negate_b       (1'b0),
    .unity_value    (unity_imaginary),
    .scale          (multiply_scale),
    .sum            (tree_sum[1]),
    .carry          (tree_carry[1])
  );

  always_ff @(posedge clk) begin
    if (multiply) begin
      held_sum <= tree_sum;
      held_carry <= tree_carry;
    end
  end

  // add, shift by 15 + s and saturate
  logic signed [15:0] limited [2];

  for (genvar part = 0; part < 2; part++) begin : limit
    logic [35:0]        total;
    logic signed [20:0] shifted;

    always_comb begin
      total = held_sum[part] + held_carry[part];
      shifted = signed'(total[35:15]) >>> round_scale;
      if (shifted > 21'sd32767) begin
        limited[part] = 16'sh7fff;
      end else if (shifted < -21'sd32768) begin
        limited[part] = -16'sd32768;
      end else begin
        limited[part] = shifted[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round) begin
      result <= {limited[1], limited[0]};
    end
  end

endmodule
