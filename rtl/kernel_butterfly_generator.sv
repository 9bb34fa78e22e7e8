// Kernel butterfly generator

module kernel_butterfly_generator
  import ester_dft_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // pass configuration, held from start until the generator is idle
  input  logic                         start,
  input  logic [4:0][11:0]             level_step,
  input  logic [4:0][12:0]             level_step_less,
  input  logic [4:0][9:0]              level_last,
  input  logic [10:0]                  butterfly_count,
  input  logic [9:0]                   twiddle_start,
  input  logic [9:0]                   twiddle_partner,
  input  logic [9:0]                   twiddle_step,
  input  logic [10:0]                  twiddle_step_less,
  input  logic [9:0]                   twiddle_inner_step,
  input  logic [10:0]                  twiddle_inner_step_less,

  // butterfly pairs to the slot buffer
  output logic                         offer,
  input  logic                         take,
  output logic [PAIRS-1:0]             butterfly_valid,
  output logic [PAIRS-1:0][11:0]       butterfly_address,
  output logic [PAIRS-1:0][9:0]        butterfly_twiddle,
  output logic [PAIRS-1:0][9:0]        butterfly_twiddle_step,
  output logic [PAIRS-1:0]             butterfly_final,
  output logic                         butterfly_first,
  output logic                         busy
);

  // Levels are numbered from the innermost. Level 0 pairs a butterfly with
  // its partner, 1 and 2 are the two other dimensions, 3 is the group and
  // 4 the offset j.
  logic [4:0][11:0] level_address;
  logic [4:0][9:0]  level_counter;
  logic [4:0]       level_at_last;
  logic [4:0][11:0] level_sum;
  logic [4:0]       level_move;
  logic [4:0]       level_reload;
  logic [11:0]      next_address;
  logic             partner;

  logic [10:0]      remaining;
  logic [9:0]       offset_twiddle;
  logic [9:0]       partner_twiddle;
  logic [9:0]       inner_twiddle;
  logic [9:0]       offset_twiddle_sum;
  logic [9:0]       partner_twiddle_sum;
  logic [9:0]       inner_twiddle_sum;
  logic             current_valid;
  logic             current_final;
  logic             fresh;

  logic             hold_valid;
  logic [11:0]      hold_address;
  logic [9:0]       hold_twiddle;
  logic [9:0]       hold_twiddle_step;
  logic             hold_final;
  logic             hold_first;

  logic             capture;
  logic             advance;

  // level adders
  for (genvar level = 0; level < 5; level++) begin : g_level
    kernel_modular_adder #(.WIDTH(12)) level_adder (
      .augend      (level_address[level]),
      .addend      (level_step[level]),
      .addend_less (level_step_less[level]),
      .sum         (level_sum[level])
    );
  end

  kernel_modular_adder #(.WIDTH(10)) offset_twiddle_adder (
    .augend      (offset_twiddle),
    .addend      (twiddle_step),
    .addend_less (twiddle_step_less),
    .sum         (offset_twiddle_sum)
  );

  kernel_modular_adder #(.WIDTH(10)) partner_twiddle_adder (
    .augend      (partner_twiddle),
    .addend      (twiddle_step),
    .addend_less (twiddle_step_less),
    .sum         (partner_twiddle_sum)
  );

  kernel_modular_adder #(.WIDTH(10)) inner_twiddle_adder (
    .augend      (inner_twiddle),
    .addend      (twiddle_inner_step),
    .addend_less (twiddle_inner_step_less),
    .sum         (inner_twiddle_sum)
  );

  // pick the innermost level that can still count
  always_comb begin
    level_move = '0;
    if (!level_at_last[0]) begin
      level_move[0] = 1'b1;
    end else if (!level_at_last[1]) begin
      level_move[1] = 1'b1;
    end else if (!level_at_last[2]) begin
      level_move[2] = 1'b1;
    end else if (!level_at_last[3]) begin
      level_move[3] = 1'b1;
    end else if (!level_at_last[4]) begin
      level_move[4] = 1'b1;
    end
  end

  assign level_reload[4] = 1'b0;
  assign level_reload[3] = level_move[4];
  assign level_reload[2] = level_move[4] | level_move[3];
  assign level_reload[1] = level_move[4] | level_move[3] | level_move[2];
  assign level_reload[0] = level_move[4] | level_move[3] | level_move[2] | level_move[1];

  always_comb begin
    next_address = level_sum[0];
    if (level_move[1]) begin
      next_address = level_sum[1];
    end else if (level_move[2]) begin
      next_address = level_sum[2];
    end else if (level_move[3]) begin
      next_address = level_sum[3];
    end else if (level_move[4]) begin
      next_address = level_sum[4];
    end
  end

  // the second butterfly of a pair takes the partner's twiddle step
  assign partner = (level_last[0] != '0) & level_at_last[0];

  // hand-off to the slot buffer
  assign capture = current_valid & ~hold_valid;
  assign advance = capture | (take & current_valid);
  assign current_final = remaining <= 11'd2;

  assign offer = hold_valid;
  assign busy = current_valid | hold_valid;

  assign butterfly_valid[0] = hold_valid;
  assign butterfly_address[0] = hold_address;
  assign butterfly_twiddle[0] = hold_twiddle;
  assign butterfly_twiddle_step[0] = hold_twiddle_step;
  assign butterfly_final[0] = hold_final;
  assign butterfly_first = hold_first;

  assign butterfly_valid[1] = current_valid;
  assign butterfly_address[1] = level_address[0];
  assign butterfly_twiddle[1] = inner_twiddle;
  assign butterfly_twiddle_step[1] = partner ? partner_twiddle : offset_twiddle;
  assign butterfly_final[1] = current_final;

  // control state
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      hold_valid <= 1'b0;
      fresh <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b1;
      hold_valid <= 1'b0;
      fresh <= 1'b1;
    end else begin
      if (advance && (&level_at_last)) begin
        current_valid <= 1'b0;
      end
      if (capture) begin
        hold_valid <= 1'b1;
        fresh <= 1'b0;
      end else if (take) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // loop counters and address accumulators
  always_ff @(posedge clk) begin
    if (start) begin
      for (int level = 0; level < 5; level++) begin
        level_address[level] <= '0;
        level_counter[level] <= level_last[level];
        level_at_last[level] <= level_last[level] == '0;
      end
      remaining <= butterfly_count;
      offset_twiddle <= twiddle_start;
      partner_twiddle <= twiddle_partner;
      inner_twiddle <= '0;
    end else if (advance) begin
      for (int level = 0; level < 5; level++) begin
        if (level_move[level]) begin
          level_address[level] <= next_address;
          level_counter[level] <= level_counter[level] - 10'd1;
          level_at_last[level] <= level_counter[level] == 10'd1;
        end else if (level_reload[level]) begin
          level_address[level] <= next_address;
          level_counter[level] <= level_last[level];
          level_at_last[level] <= level_last[level] == '0;
        end
      end
      remaining <= remaining - 11'd1;
      if (level_move[4]) begin
        offset_twiddle <= offset_twiddle_sum;
        partner_twiddle <= partner_twiddle_sum;
      end
      if (level_move[1]) begin
        inner_twiddle <= inner_twiddle_sum;
      end
    end
  end

  // pair 0 butterfly
  always_ff @(posedge clk) begin
    if (capture) begin
      hold_address <= level_address[0];
      hold_twiddle <= inner_twiddle;
      hold_twiddle_step <= partner ? partner_twiddle : offset_twiddle;
      hold_final <= current_final;
      hold_first <= fresh;
    end
  end

endmodule
