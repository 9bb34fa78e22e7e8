// Twiddle product tree

module twiddle_tree (
  input  logic signed [18:0]  multiplicand_a,
  input  logic signed [15:0]  multiplier_a,
  input  logic signed [18:0]  multiplicand_b,
  input  logic signed [15:0]  multiplier_b,
  input  logic                negate_b,
  input  logic signed [18:0]  unity_value,
  input  logic [1:0]          scale,
  output logic [35:0]         sum,
  output logic [35:0]         carry
);

  localparam int WIDTH = 36;
  localparam int DIGITS = 8;
  localparam int ROW_BITS = 21;
  localparam int ROWS = 2 * DIGITS + 3;

  // count the rows left after some 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // count the levels down to two rows
  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int UNITY_TOP = 15 + 18;

  // Add every signed row with its sign bit inverted and take the sign weights
  // back once here, so that no row needs sign extension.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int product = 0; product < 2; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        constant = constant - (WIDTH'(1) << (2 * digit + ROW_BITS - 1));
      end
    end
    constant = constant - (WIDTH'(1) << UNITY_TOP);
    return constant;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // form the radix-4 Booth row of one digit
  function automatic logic [ROW_BITS-1:0] booth_row(
    input logic signed [18:0] multiplicand,
    input logic [2:0]         bits,
    input logic               negative
  );
    logic signed [ROW_BITS-1:0] magnitude;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = ROW_BITS'(multiplicand);
      3'b011, 3'b100: magnitude = ROW_BITS'(multiplicand) <<< 1;
      default: magnitude = '0;
    endcase
    return negative ? ~magnitude : magnitude;
  endfunction

  logic [16:0]      extended_a;
  logic [16:0]      extended_b;
  logic [DIGITS-1:0] negative_a;
  logic [DIGITS-1:0] negative_b;
  logic [WIDTH-1:0] rows [ROWS];

  assign extended_a = {multiplier_a, 1'b0};
  assign extended_b = {multiplier_b, 1'b0};

  // build partial product rows
  always_comb begin
    logic [ROW_BITS-1:0] row;
    logic [WIDTH-1:0]    correction_a;
    logic [WIDTH-1:0]    correction_b;
    correction_a = '0;
    correction_b = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_a[digit] = extended_a[2*digit+2];
      negative_b[digit] = extended_b[2*digit+2] ^ negate_b;
      row = booth_row(multiplicand_a, extended_a[2*digit +: 3], negative_a[digit]);
      rows[digit] = WIDTH'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2 * digit);
      row = booth_row(multiplicand_b, extended_b[2*digit +: 3], negative_b[digit]);
      rows[DIGITS+digit] = WIDTH'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2 * digit);
      correction_a[2*digit] = negative_a[digit];
      correction_b[2*digit] = negative_b[digit];
    end
    rows[2*DIGITS] = correction_a | (WIDTH'({~unity_value[18], unity_value[17:0]}) << 15);
    rows[2*DIGITS+1] = correction_b;
    rows[2*DIGITS+2] = SIGN_CONSTANT + (WIDTH'(1) << (14 + scale));
  end

  // Reduce the rows to carry-save form only. The final add is left to the
  // next pipeline stage, so the multiplier spans two cycles.
  always_comb begin
    logic [WIDTH-1:0] current [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    int               count;
    int               groups;
    current = rows;
    for (int level = 0; level < LEVELS; level++) begin
      count = rows_after(level);
      groups = count / 3;
      next = current;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          next[2*group] = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
          next[2*group+1] = ((current[3*group] & current[3*group+1])
                             | (current[3*group] & current[3*group+2])
                             | (current[3*group+1] & current[3*group+2])) << 1;
        end
      end
      for (int index = 0; index < ROWS; index++) begin
        if (index >= 3 * groups && index < count) begin
          next[index-groups] = current[index];
        end
      end
      current = next;
    end
    sum = current[0];
    carry = current[1];
  end

endmodule
