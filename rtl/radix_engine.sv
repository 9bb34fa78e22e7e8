// Radix engine

module radix_engine
  import ester_dft_pkg::*;
#(
  parameter bit DIFFERENCE = 1'b0
)
(
  input  logic                clk,

  // pre-add, real parts in one cycle and imaginary parts in the next
  input  logic                pre_add,
  input  logic [1:0]          pre_add_radix,
  input  logic                pre_add_first_pass,
  input  logic [4:0][15:0]    part_sample,

  // Winograd products, real parts in one cycle and imaginary parts in the next
  input  logic                product_real,
  input  logic                product_imaginary,
  input  logic [1:0]          product_radix,

  // output selection
  input  logic                emit,
  input  logic [1:0]          emit_radix,
  input  logic [2:0]          emit_index,

  output logic signed [18:0]  output_real,
  output logic signed [18:0]  output_imaginary
);

  localparam int WIDTH = 19;

  localparam logic signed [15:0] K3B = 16'sd14189;
  localparam logic signed [15:0] K5B = 16'sd9159;
  localparam logic signed [15:0] K5C = 16'sd9630;
  localparam logic signed [15:0] K5D = 16'sd5952;
  localparam logic signed [15:0] K5E = -16'sd25212;

  typedef logic signed [WIDTH-1:0] value_t;

  // multiply by a constant and round by 14 bits
  function automatic value_t scale_constant(input value_t value, input logic signed [15:0] constant);
    logic signed [35:0] product;
    product = value * constant + 36'sd8192;
    return product[14 +: WIDTH];
  endfunction

  // Gate the operands of K5b and K3b instead of choosing the constant, which
  // synthesis would build as a full multiplier. One operand is always zero.
  function automatic value_t scale_pair(input value_t value_5, input value_t value_3);
    logic signed [35:0] product;
    product = value_5 * K5B + value_3 * K3B + 36'sd8192;
    return product[14 +: WIDTH];
  endfunction

  // select operand pairs
  logic signed [15:0] x0;
  logic signed [15:0] u1;
  logic signed [15:0] v1;
  logic signed [15:0] u2;
  logic signed [15:0] v2;

  assign x0 = part_sample[0];

  always_comb begin
    u1 = x0;
    v1 = part_sample[1];
    u2 = '0;
    v2 = '0;
    if (pre_add_first_pass || pre_add_radix == RADIX_4) begin
      v1 = part_sample[2];
      u2 = part_sample[1];
      v2 = part_sample[3];
    end else if (pre_add_radix == RADIX_5) begin
      u1 = part_sample[1];
      v1 = part_sample[4];
      u2 = part_sample[2];
      v2 = part_sample[3];
    end else if (pre_add_radix == RADIX_3) begin
      u1 = part_sample[1];
      v1 = '0;
      u2 = part_sample[2];
    end
  end

  // add and subtract the pairs
  logic signed [16:0] sum_1;
  logic signed [16:0] difference_1;
  logic signed [16:0] sum_2;
  logic signed [16:0] difference_2;
  value_t             total;
  value_t             cross_sum;
  value_t             cross_difference;

  assign sum_1 = u1 + v1;
  assign difference_1 = u1 - v1;
  assign sum_2 = u2 + v2;
  assign difference_2 = u2 - v2;
  assign total = x0 + sum_1 + sum_2;
  assign cross_sum = sum_1 - sum_2;
  assign cross_difference = difference_1 + difference_2;

  // The centre term s = X0 + m1 reduces to x0 + rnd(-t/4) for radix 5 and to
  // x0 + rnd(-t/2) for radix 3, because K5a and K3a are -5 and -3 times a power of two.
  logic signed [20:0] centre_sum;
  value_t             centre;

  always_comb begin
    if (pre_add_radix == RADIX_5) begin
      centre_sum = (x0 <<< 2) + 21'sd2 - sum_1 - sum_2;
    end else begin
      centre_sum = (x0 <<< 2) + 21'sd2 - (sum_1 <<< 1) - (sum_2 <<< 1);
    end
    centre = value_t'(centre_sum >>> 2);
  end

  // arrange the pre-add results
  logic   wide;
  value_t pre_add_next [6];
  value_t pre_add_held [6];

  assign wide = !pre_add_first_pass && (pre_add_radix == RADIX_5 || pre_add_radix == RADIX_3);

  always_comb begin
    if (wide) begin
      pre_add_next[0] = total;
      pre_add_next[1] = centre;
    end else if (pre_add_first_pass) begin
      pre_add_next[0] = DIFFERENCE ? difference_1 : sum_1;
      pre_add_next[1] = DIFFERENCE ? difference_2 : sum_2;
    end else begin
      pre_add_next[0] = sum_1;
      pre_add_next[1] = difference_1;
    end
    pre_add_next[2] = pre_add_radix == RADIX_4 ? value_t'(sum_2) : cross_sum;
    pre_add_next[3] = pre_add_radix == RADIX_4 ? value_t'(difference_2) : cross_difference;
    pre_add_next[4] = difference_1;
    pre_add_next[5] = difference_2;
  end

  always_ff @(posedge clk) begin
    if (pre_add) begin
      pre_add_held <= pre_add_next;
    end
  end

  // multiply by the Winograd constants
  value_t product_next [6];
  value_t product_held_real [6];
  value_t term [2][6];

  always_comb begin
    product_next[0] = pre_add_held[0];
    product_next[1] = pre_add_held[1];
    if (product_radix == RADIX_4) begin
      product_next[2] = pre_add_held[2];
      product_next[3] = pre_add_held[3];
    end else begin
      product_next[2] = scale_pair(product_radix == RADIX_5 ? pre_add_held[2] : '0,
                                   product_radix == RADIX_3 ? pre_add_held[2] : '0);
      product_next[3] = scale_constant(pre_add_held[3], K5C);
    end
    product_next[4] = scale_constant(pre_add_held[4], K5D);
    product_next[5] = scale_constant(pre_add_held[5], K5E);
  end

  // The real products wait a cycle for the imaginary ones, so that the next
  // butterfly cannot replace them before the last output of this one.
  always_ff @(posedge clk) begin
    if (product_real) begin
      product_held_real <= product_next;
    end
  end

  always_ff @(posedge clk) begin
    if (product_imaginary) begin
      term[0] <= product_held_real;
      term[1] <= product_next;
    end
  end

  // select the terms of output t
  logic from_centre;
  logic add_v;
  logic subtract_v;
  logic add_w;
  logic subtract_w;
  logic with_m4;

  always_comb begin
    from_centre = emit_index != 0 && !(emit_radix == RADIX_4 && emit_index == 2);
    with_m4 = emit_index == 1 || emit_index == 4;
    add_v = 1'b0;
    subtract_v = 1'b0;
    add_w = 1'b0;
    subtract_w = 1'b0;
    case (emit_radix)
      RADIX_5: begin
        add_v = with_m4;
        subtract_v = !with_m4 && emit_index != 0;
        add_w = emit_index == 1 || emit_index == 2;
        subtract_w = emit_index == 3 || emit_index == 4;
      end
      RADIX_4: begin
        add_v = emit_index == 0;
        subtract_v = emit_index == 2;
        add_w = emit_index == 1;
        subtract_w = emit_index == 3;
      end
      RADIX_3: begin
        add_w = emit_index == 1;
        subtract_w = emit_index == 2;
      end
      default: ;
    endcase
  end

  // Output t is U + V + jW in the terms held for the butterfly, where W is
  // m3 plus m4 or m5 for radix 5, m2 for radix 3 and d for radix 4.
  value_t u [2];
  value_t v [2];
  value_t w_first [2];
  value_t w_second [2];

  for (genvar part = 0; part < 2; part++) begin : select
    value_t first;
    value_t second;

    always_comb begin
      first = emit_radix == RADIX_3 ? term[part][2] : term[part][3];
      second = emit_radix != RADIX_5 ? '0 : with_m4 ? term[part][4] : term[part][5];
      u[part] = from_centre ? term[part][1] : term[part][0];
      v[part] = add_v ? term[part][2] : subtract_v ? -term[part][2] : '0;
      w_first[part] = add_w ? first : subtract_w ? -first : '0;
      w_second[part] = add_w ? second : subtract_w ? -second : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      output_real <= u[0] + v[0] - w_first[1] - w_second[1];
      output_imaginary <= u[1] + v[1] + w_first[0] + w_second[0];
    end
  end

endmodule
