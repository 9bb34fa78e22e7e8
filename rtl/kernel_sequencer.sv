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

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    READ,
    SETUP,
    PAIR,
    CHOOSE,
    LAUNCH,
    FINISH
  } state_t;

  // partner choice of a pass
  typedef enum logic [2:0] {
    PAIR_NONE,
    PAIR_OFFSET_EVEN,
    PAIR_OFFSET_HALF,
    PAIR_GROUP_EVEN,
    PAIR_INNER
  } pairing_t;

  state_t state;

  // 3^beta 5^gamma, for the dimension sizes, weights and strides
  function automatic logic [11:0] power_product(input logic [2:0] beta, input logic [1:0] gamma);
    case ({beta, gamma})
      5'b000_00: power_product = 12'd1;
      5'b000_01: power_product = 12'd5;
      5'b000_10: power_product = 12'd25;
      5'b000_11: power_product = 12'd125;
      5'b001_00: power_product = 12'd3;
      5'b001_01: power_product = 12'd15;
      5'b001_10: power_product = 12'd75;
      5'b001_11: power_product = 12'd375;
      5'b010_00: power_product = 12'd9;
      5'b010_01: power_product = 12'd45;
      5'b010_10: power_product = 12'd225;
      5'b010_11: power_product = 12'd1125;
      5'b011_00: power_product = 12'd27;
      5'b011_01: power_product = 12'd135;
      5'b011_10: power_product = 12'd675;
      5'b011_11: power_product = 12'd3375;
      5'b100_00: power_product = 12'd81;
      5'b100_01: power_product = 12'd405;
      5'b100_10: power_product = 12'd2025;
      5'b101_00: power_product = 12'd243;
      5'b101_01: power_product = 12'd1215;
      5'b110_00: power_product = 12'd729;
      default:   power_product = 12'd0;
    endcase
  endfunction

  // inverse of 3^beta 5^gamma modulo 1024
  function automatic logic [9:0] power_inverse(input logic [2:0] beta, input logic [1:0] gamma);
    case ({beta, gamma})
      5'b000_00: power_inverse = 10'd1;
      5'b000_01: power_inverse = 10'd205;
      5'b000_10: power_inverse = 10'd41;
      5'b000_11: power_inverse = 10'd213;
      5'b001_00: power_inverse = 10'd683;
      5'b001_01: power_inverse = 10'd751;
      5'b001_10: power_inverse = 10'd355;
      5'b001_11: power_inverse = 10'd71;
      5'b010_00: power_inverse = 10'd569;
      5'b010_01: power_inverse = 10'd933;
      5'b010_10: power_inverse = 10'd801;
      5'b010_11: power_inverse = 10'd365;
      5'b011_00: power_inverse = 10'd531;
      5'b011_01: power_inverse = 10'd311;
      5'b011_10: power_inverse = 10'd267;
      5'b011_11: power_inverse = 10'd463;
      5'b100_00: power_inverse = 10'd177;
      5'b100_01: power_inverse = 10'd445;
      5'b100_10: power_inverse = 10'd89;
      5'b101_00: power_inverse = 10'd59;
      5'b101_01: power_inverse = 10'd831;
      5'b110_00: power_inverse = 10'd361;
      default:   power_inverse = 10'd0;
    endcase
  endfunction

  // magnitude of a sample part
  function automatic logic [14:0] magnitude(input logic [15:0] value);
    magnitude = value[14:0] ^ {15{value[15]}};
  endfunction

  // per-user state
  logic [USERS-1:0]            user_present;
  logic [USERS-1:0]            user_finished;
  logic [USERS-1:0]            user_outstanding;
  logic [USERS-1:0][1:0]       user_seen;
  logic [USERS-1:0][1:0]       user_dimension;
  logic [USERS-1:0][2:0]       user_stage;
  logic [USERS-1:0][14:0]      user_headroom;
  logic [USERS-1:0][4:0]       user_exponent;

  // selection
  logic [3:0]                  pointer;
  logic [3:0]                  selected;
  logic [3:0]                  candidate;
  logic                        candidate_found;
  logic [USERS-1:0]            candidates;

  // setup, first stage
  logic [3:0]                  entry_a;
  logic [2:0]                  entry_b;
  logic [1:0]                  entry_c;
  logic [11:0]                 entry_length;
  logic [11:0]                 entry_base;
  logic [14:0]                 entry_headroom;
  logic [1:0]                  entry_dimension;
  logic [2:0]                  entry_stage;

  // setup, second stage
  logic [11:0]                 setup_half;
  logic [9:0]                  setup_quarter;
  logic [11:0]                 setup_w1;
  logic [11:0]                 setup_p3;
  logic [11:0]                 setup_p5;
  logic [11:0]                 setup_offset_count;
  logic [11:0]                 setup_group_count;
  logic [11:0]                 setup_twiddle_part;
  logic [11:0]                 setup_count_part;
  logic [9:0]                  setup_inverse;
  logic [11:0]                 setup_w2;
  logic [11:0]                 setup_w3;
  logic [11:0]                 setup_stride_shifted;
  logic [11:0]                 setup_group_shifted;
  logic [2:0]                  beta_stride;
  logic [1:0]                  gamma_stride;
  logic [2:0]                  beta_group;
  logic [1:0]                  gamma_group;
  logic [2:0]                  beta_offset;
  logic [1:0]                  gamma_offset;
  logic [2:0]                  beta_count;
  logic [1:0]                  gamma_count;
  logic [2:0]                  beta_twiddle;
  logic [1:0]                  gamma_twiddle;
  logic [2:0]                  beta_total;
  logic [1:0]                  gamma_total;

  // pass configuration, third stage
  logic [11:0]                 pair_half;
  logic [9:0]                  pair_quarter;
  logic [11:0]                 pair_w1;
  logic [11:0]                 pair_stride;
  logic [11:0]                 pair_group_step;
  logic [9:0]                  pair_group_last;
  logic [11:0]                 pair_offset_step;
  logic [9:0]                  pair_offset_last;
  logic [11:0]                 pair_inner_step;
  logic [9:0]                  pair_inner_last;
  logic [11:0]                 pair_outer_step;
  logic [9:0]                  pair_outer_last;
  logic [9:0]                  pair_twiddle_start;
  logic [9:0]                  pair_twiddle_step;
  logic [9:0]                  pair_twiddle_inner_step;
  logic [10:0]                 pair_twiddle_modulus;
  logic [10:0]                 pair_butterfly_count;
  logic [1:0]                  pair_radix;
  logic [1:0]                  pair_table;
  logic [1:0]                  pair_dimension;
  logic [2:0]                  pair_stage;
  logic                        pair_finished;
  logic                        pair_three;
  pairing_t                    pair_choice;
  logic [5:0]                  candidate_enable;
  pairing_t [5:0]              candidate_choice;
  logic [5:0][11:0]            candidate_delta;
  logic [5:0][9:0]             candidate_twiddle;
  logic [11:0]                 pair_partner;
  logic [9:0]                  pair_partner_twiddle;

  // pass configuration
  logic                        generator_start;
  logic [4:0][11:0]            level_step;
  logic [4:0][12:0]            level_step_less;
  logic [4:0][9:0]             level_last;
  logic [10:0]                 butterfly_count;
  logic [9:0]                  twiddle_start;
  logic [9:0]                  twiddle_partner;
  logic [9:0]                  twiddle_step;
  logic [10:0]                 twiddle_step_less;
  logic [9:0]                  twiddle_inner_step;
  logic [10:0]                 twiddle_inner_step_less;
  logic [11:0]                 stride;
  logic [12:0]                 stride_less;
  logic [9:0]                  quarter;
  logic [10:0]                 base_half;
  logic [10:0]                 twiddle_modulus;
  logic [1:0]                  radix;
  logic                        first_pass;
  logic [1:0]                  table_code;
  logic [3:0]                  pass_user;

  logic [4:0][11:0]            next_level_step;
  logic [4:0][9:0]             next_level_last;
  logic [9:0]                  next_twiddle_partner;
  logic [9:0]                  next_twiddle_step;

  // release
  logic                        pending_valid;
  logic [3:0]                  pending_user;
  logic                        pending_first;
  logic                        pending_three;
  logic                        pending_last;
  logic [14:0]                 pending_headroom;
  logic                        release_valid;
  logic [1:0]                  release_scale;
  logic                        release_taken;
  logic                        release_now;
  logic                        release_ready;
  logic [1:0]                  release_scale_out;
  logic [14:0]                 release_headroom;
  logic [1:0]                  release_scale_next;

  logic                        generator_busy;
  logic                        buffer_idle;
  logic [3:0]                  activity;

  // generator hand-off
  logic                        offer;
  logic                        take;
  logic [PAIRS-1:0]            butterfly_valid;
  logic [PAIRS-1:0][11:0]      butterfly_address;
  logic [PAIRS-1:0][9:0]       butterfly_twiddle;
  logic [PAIRS-1:0][9:0]       butterfly_twiddle_step;
  logic [PAIRS-1:0]            butterfly_final;
  logic                        butterfly_first;

  // pick the next user with passes left, round robin
  assign candidates = user_present & ~user_finished;

  always_comb begin
    candidate = pointer;
    candidate_found = 1'b0;
    for (int offset = 0; offset < USERS; offset++) begin
      if (!candidate_found && candidates[4'(pointer + 4'(offset))]) begin
        candidate = 4'(pointer + 4'(offset));
        candidate_found = 1'b1;
      end
    end
  end

  // scheduler
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      kernel_done <= 1'b1;
      pointer <= '0;
      generator_start <= 1'b0;
    end else begin
      generator_start <= 1'b0;
      case (state)
        IDLE: begin
          if (kernel_start && kernel_user_count != '0) begin
            kernel_done <= 1'b0;
            pointer <= '0;
            state <= SELECT;
          end
        end
        SELECT: begin
          if (!candidate_found) begin
            state <= FINISH;
          end else if (!generator_busy && !generator_start && !pending_valid) begin
            state <= READ;
          end
        end
        READ: begin
          state <= SETUP;
        end
        SETUP: begin
          state <= PAIR;
        end
        PAIR: begin
          state <= CHOOSE;
        end
        CHOOSE: begin
          state <= LAUNCH;
        end
        LAUNCH: begin
          generator_start <= 1'b1;
          pointer <= selected + 4'd1;
          state <= SELECT;
        end
        FINISH: begin
          if (!pending_valid && !release_valid && user_outstanding == '0) begin
            kernel_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_read_index <= '0;
    end else if (state == SELECT) begin
      kernel_read_index <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      selected <= candidate;
    end
  end

  // latch the entry and the user's next pass
  always_ff @(posedge clk) begin
    if (state == READ) begin
      entry_a <= kernel_read_entry.a;
      entry_b <= kernel_read_entry.b;
      entry_c <= kernel_read_entry.c;
      entry_length <= kernel_read_entry.length;
      entry_base <= kernel_read_entry.base;
      entry_headroom <= kernel_read_entry.headroom;
      entry_dimension <= user_dimension[selected];
      entry_stage <= user_stage[selected];
    end
  end

  // table arguments for the pass
  always_comb begin
    beta_stride = '0;
    gamma_stride = '0;
    beta_group = '0;
    gamma_group = '0;
    beta_offset = '0;
    gamma_offset = '0;
    beta_count = '0;
    gamma_count = '0;
    beta_twiddle = '0;
    gamma_twiddle = '0;
    beta_total = '0;
    gamma_total = '0;
    if (entry_dimension == 2'd2) begin
      beta_stride = entry_b - entry_stage;
      gamma_stride = entry_c;
      beta_group = entry_b - entry_stage + 3'd1;
      gamma_group = entry_c;
      beta_offset = entry_b - entry_stage;
      beta_count = entry_stage;
      beta_twiddle = 3'd5 - entry_b + entry_stage;
      beta_total = entry_b;
      gamma_total = entry_c;
    end else if (entry_dimension == 2'd3) begin
      beta_stride = entry_b + 3'd1;
      gamma_stride = entry_c - 2'd1 - entry_stage[1:0];
      beta_group = entry_b + 3'd1;
      gamma_group = entry_c - entry_stage[1:0];
      gamma_offset = entry_c - 2'd1 - entry_stage[1:0];
      gamma_count = entry_stage[1:0];
      gamma_twiddle = 2'd3 - entry_c + entry_stage[1:0];
      beta_total = entry_b + 3'd1;
      gamma_total = entry_c - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      setup_half <= {1'b0, entry_length[11:1]};
      setup_quarter <= entry_length[11:2];
      setup_w1 <= power_product(entry_b + 3'd1, entry_c);
      setup_p3 <= power_product(entry_b + 3'd1, 2'd0);
      setup_p5 <= power_product(3'd0, entry_c);
      setup_offset_count <= power_product(beta_offset, gamma_offset);
      setup_group_count <= power_product(beta_count, gamma_count);
      setup_twiddle_part <= power_product(beta_twiddle, gamma_twiddle);
      setup_count_part <= power_product(beta_total, gamma_total);
      setup_inverse <= power_inverse(entry_b + 3'd1, entry_c);
      setup_w2 <= power_product(3'd0, entry_c) << (entry_a + 4'd2);
      setup_w3 <= power_product(entry_b + 3'd1, 2'd0) << (entry_a + 4'd2);
      setup_stride_shifted <= power_product(beta_stride, gamma_stride) << (entry_a + 4'd2);
      setup_group_shifted <= (entry_stage == '0) ? 12'd0
                           : power_product(beta_group, gamma_group) << (entry_a + 4'd2);
    end
  end

  // partner offset test: a butterfly at element address x and its partner at
  // x + delta never share a bank when bank = W mod 8. The words differ by
  // delta/2 or delta/2 - N/4 for an even delta, and for an odd delta with the
  // first butterfly at an even address by (delta-1)/2 or (delta-1)/2 + N/4.
  function automatic logic partner_safe(input logic [11:0] delta, input logic [2:0] quarter_low);
    logic [2:0] half_delta;
    half_delta = delta[3:1];
    if (delta[0]) begin
      partner_safe = (half_delta != 3'd0) && (3'(half_delta + quarter_low) != 3'd0);
    end else begin
      partner_safe = (half_delta != 3'd0) && (half_delta != quarter_low);
    end
  endfunction

  // pass geometry and the partner choice
  always_ff @(posedge clk) begin
    if (state == PAIR) begin
      logic [11:0] w2;
      logic [11:0] w3;
      logic [11:0] p1;
      logic [3:0]  n1_stages;
      logic        radix4;
      logic [3:0]  split_shift;
      logic [3:0]  group_shift;
      logic [3:0]  offset_shift;
      logic [9:0]  inverse_scaled;
      logic [11:0] outer_weight;
      logic [12:0] triple;
      logic [12:0] shifted;
      logic [12:0] triple_shifted;
      logic [11:0] candidate_one;
      logic [11:0] candidate_three;
      logic [11:0] candidate_one_shifted;
      logic [11:0] candidate_three_shifted;
      logic [11:0] candidate_one_group;
      logic [11:0] candidate_three_group;
      logic [11:0] group_stride;
      logic [12:0] one_group;
      logic [12:0] three_group;
      logic [11:0] offset_half;

      w2 = setup_w2;
      w3 = setup_w3;
      p1 = 12'd1 << (entry_a + 4'd1);
      n1_stages = (entry_a + 4'd2) >> 1;
      radix4 = {1'b0, entry_stage} < ((entry_a + 4'd1) >> 1);
      split_shift = radix4 ? {entry_stage, 1'b0} + 4'd2 : entry_a + 4'd1;
      group_shift = {entry_stage, 1'b0};
      offset_shift = entry_a + 4'd1 - split_shift;
      inverse_scaled = setup_inverse << (4'd8 - entry_a);

      pair_half <= setup_half;
      pair_quarter <= setup_quarter;
      pair_w1 <= setup_w1;
      pair_dimension <= entry_dimension;
      pair_stage <= entry_stage;
      pair_finished <= 1'b0;
      pair_three <= 1'b1;
      pair_twiddle_start <= '0;
      pair_twiddle_inner_step <= '0;
      pair_twiddle_modulus <= 11'd1024;
      pair_radix <= RADIX_2;
      pair_table <= TABLE_1024;
      pair_group_step <= '0;
      pair_group_last <= '0;
      pair_offset_step <= '0;
      pair_offset_last <= '0;
      pair_outer_step <= '0;
      pair_outer_last <= '0;
      candidate_enable <= '0;

      case (entry_dimension)
        2'd0: begin
          pair_stride <= 12'd1;
          pair_inner_step <= 12'd2;
          pair_inner_last <= setup_quarter - 10'd1;
          pair_butterfly_count <= {1'b0, setup_quarter};
          pair_twiddle_start <= inverse_scaled;
          pair_twiddle_step <= '0;
          pair_twiddle_inner_step <= {inverse_scaled[8:0], 1'b0};
          pair_three <= 1'b0;
          pair_dimension <= 2'd1;
          pair_stage <= '0;
        end
        2'd1: begin
          pair_stride <= setup_half >> split_shift;
          pair_group_step <= (entry_stage == '0) ? 12'd0 : setup_half >> group_shift;
          pair_group_last <= 10'((12'd1 << group_shift) - 12'd1);
          pair_offset_step <= setup_w1;
          pair_offset_last <= 10'((12'd1 << offset_shift) - 12'd1);
          pair_inner_step <= w2;
          pair_inner_last <= 10'(setup_p3 - 12'd1);
          pair_outer_step <= w3;
          pair_outer_last <= 10'(setup_p5 - 12'd1);
          pair_twiddle_step <= 10'd1 << (4'd9 - entry_a + group_shift);
          pair_butterfly_count <= radix4 ? 11'(setup_half >> 2) : 11'(setup_half >> 1);
          pair_radix <= radix4 ? RADIX_4 : RADIX_2;
          pair_three <= radix4;
          if ({1'b0, entry_stage} + 4'd1 < n1_stages) begin
            pair_stage <= entry_stage + 3'd1;
          end else begin
            pair_dimension <= 2'd2;
            pair_stage <= '0;
          end

          // pair offsets j and j + 1, then j and j + S/2, then groups g and g + 1
          offset_half = setup_half >> (split_shift + 4'd1);
          candidate_enable <= {3'b000, entry_stage != '0, offset_shift != '0, offset_shift != '0};
          candidate_choice[0] <= PAIR_OFFSET_EVEN;
          candidate_choice[1] <= PAIR_OFFSET_HALF;
          candidate_choice[2] <= PAIR_GROUP_EVEN;
          candidate_delta[0] <= setup_w1;
          candidate_delta[1] <= offset_half;
          candidate_delta[2] <= setup_half >> group_shift;
          candidate_twiddle[0] <= 10'd1 << (4'd9 - entry_a + group_shift);
          candidate_twiddle[1] <= 10'd1 << (4'd8 - entry_a + group_shift + offset_shift);
          candidate_twiddle[2] <= '0;
        end
        default: begin
          pair_stride <= setup_stride_shifted;
          pair_group_step <= setup_group_shifted;
          pair_group_last <= 10'(setup_group_count - 12'd1);
          pair_offset_last <= 10'(setup_offset_count - 12'd1);
          pair_inner_step <= setup_w1;
          pair_inner_last <= 10'(p1 - 12'd1);
          pair_twiddle_step <= 10'(setup_twiddle_part);
          pair_butterfly_count <= 11'(setup_count_part << (entry_a + 4'd1));
          if (entry_dimension == 2'd2) begin
            pair_offset_step <= w2;
            pair_outer_step <= w3;
            pair_outer_last <= 10'(setup_p5 - 12'd1);
            outer_weight = (setup_p5 == 12'd1) ? 12'd0 : w3;
            pair_twiddle_modulus <= 11'd729;
            pair_radix <= RADIX_3;
            pair_table <= TABLE_729;
            if (entry_stage < entry_b) begin
              pair_stage <= entry_stage + 3'd1;
            end else if (entry_c != '0) begin
              pair_dimension <= 2'd3;
              pair_stage <= '0;
            end else begin
              pair_finished <= 1'b1;
            end
          end else begin
            pair_offset_step <= w3;
            pair_outer_step <= w2;
            pair_outer_last <= 10'(setup_p3 - 12'd1);
            outer_weight = w2;
            pair_twiddle_modulus <= 11'd125;
            pair_radix <= RADIX_5;
            pair_table <= TABLE_125;
            if ({1'b0, entry_stage[1:0]} + 3'd1 < {1'b0, entry_c}) begin
              pair_stage <= entry_stage + 3'd1;
            end else begin
              pair_finished <= 1'b1;
            end
          end

          // Pair n1' = 2i with n1' = 2i + k, with the outer index or the
          // group shifted by one as well, trying k = 1 before k = 3. Both
          // butterflies keep the offset j, so they share their twiddles.
          group_stride = setup_group_shifted;
          triple = {1'b0, setup_w1} + {setup_w1, 1'b0};
          shifted = {1'b0, setup_w1} + {1'b0, outer_weight};
          triple_shifted = triple + {1'b0, outer_weight};
          one_group = {1'b0, setup_w1} + {1'b0, group_stride};
          three_group = triple + {1'b0, group_stride};
          candidate_one = setup_w1;
          candidate_three = triple[11:0];
          candidate_one_shifted = (shifted >= {1'b0, setup_half}) ? 12'(shifted - {1'b0, setup_half}) : shifted[11:0];
          candidate_three_shifted = (triple_shifted >= {1'b0, setup_half}) ? 12'(triple_shifted - {1'b0, setup_half})
                                                                           : triple_shifted[11:0];
          candidate_one_group = (one_group >= {1'b0, setup_half}) ? 12'(one_group - {1'b0, setup_half}) : one_group[11:0];
          candidate_three_group = (three_group >= {1'b0, setup_half}) ? 12'(three_group - {1'b0, setup_half})
                                                                      : three_group[11:0];
          candidate_enable <= {entry_stage != '0 && p1 >= 12'd4, entry_stage != '0, p1 >= 12'd4, 1'b1,
                               p1 >= 12'd4, 1'b1};
          for (int index = 0; index < 6; index++) begin
            candidate_choice[index] <= PAIR_INNER;
            candidate_twiddle[index] <= '0;
          end
          candidate_delta[0] <= candidate_one;
          candidate_delta[1] <= candidate_three;
          candidate_delta[2] <= candidate_one_shifted;
          candidate_delta[3] <= candidate_three_shifted;
          candidate_delta[4] <= candidate_one_group;
          candidate_delta[5] <= candidate_three_group;
        end
      endcase
    end
  end

  // first partner that never meets its butterfly on a bank
  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      pair_choice <= PAIR_NONE;
      pair_partner <= '0;
      pair_partner_twiddle <= '0;
      for (int index = 5; index >= 0; index--) begin
        if (candidate_enable[index] && partner_safe(candidate_delta[index], pair_quarter[2:0])) begin
          pair_choice <= candidate_choice[index];
          pair_partner <= candidate_delta[index];
          pair_partner_twiddle <= candidate_twiddle[index];
        end
      end
    end
  end

  // loop levels for the partner choice
  always_comb begin
    next_level_step[0] = pair_partner;
    next_level_last[0] = (pair_choice == PAIR_NONE) ? 10'd0 : 10'd1;
    next_level_step[1] = pair_inner_step;
    next_level_last[1] = pair_inner_last;
    next_level_step[2] = pair_outer_step;
    next_level_last[2] = pair_outer_last;
    next_level_step[3] = pair_group_step;
    next_level_last[3] = pair_group_last;
    next_level_step[4] = pair_offset_step;
    next_level_last[4] = pair_offset_last;
    next_twiddle_step = pair_twiddle_step;
    next_twiddle_partner = pair_twiddle_start;
    case (pair_choice)
      PAIR_OFFSET_EVEN: begin
        next_level_step[4] = {pair_offset_step[10:0], 1'b0};
        next_level_last[4] = pair_offset_last >> 1;
        next_twiddle_step = {pair_twiddle_step[8:0], 1'b0};
        next_twiddle_partner = pair_partner_twiddle;
      end
      PAIR_OFFSET_HALF: begin
        next_level_last[4] = pair_offset_last >> 1;
        next_twiddle_partner = pair_partner_twiddle;
      end
      PAIR_GROUP_EVEN: begin
        next_level_step[3] = {pair_group_step[10:0], 1'b0};
        next_level_last[3] = pair_group_last >> 1;
      end
      PAIR_INNER: begin
        next_level_step[1] = (pair_inner_last == 10'd1) ? 12'd0 : {pair_w1[10:0], 1'b0};
        next_level_last[1] = pair_inner_last >> 1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == LAUNCH) begin
      for (int level = 0; level < 5; level++) begin
        level_step[level] <= next_level_step[level];
        level_step_less[level] <= {1'b0, next_level_step[level]} - {1'b0, pair_half};
        level_last[level] <= next_level_last[level];
      end
      butterfly_count <= pair_butterfly_count;
      twiddle_start <= pair_twiddle_start;
      twiddle_partner <= next_twiddle_partner;
      twiddle_step <= next_twiddle_step;
      twiddle_step_less <= {1'b0, next_twiddle_step} - pair_twiddle_modulus;
      twiddle_inner_step <= pair_twiddle_inner_step;
      twiddle_inner_step_less <= {1'b0, pair_twiddle_inner_step} - pair_twiddle_modulus;
      stride <= pair_stride;
      stride_less <= {1'b0, pair_stride} - {1'b0, pair_half};
      quarter <= pair_quarter;
      base_half <= entry_base[11:1];
      twiddle_modulus <= pair_twiddle_modulus;
      radix <= pair_radix;
      first_pass <= entry_dimension == 2'd0;
      table_code <= pair_table;
      pass_user <= selected;
    end
  end

  // Release a launched pass once the user's previous pass has completed,
  // counting the pass end that leaves the lanes in this very cycle.
  always_comb begin
    logic [1:0]  seen;
    logic [14:0] headroom;
    seen = user_seen[pending_user];
    headroom = user_headroom[pending_user];
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (write_valid[pair] && write_token[pair].user == pending_user) begin
        seen[pair] = seen[pair] | write_token[pair].pass_end;
        headroom = headroom
                 | magnitude(write_word[pair][15:0])
                 | magnitude(write_word[pair][31:16])
                 | magnitude(write_word[pair][47:32])
                 | magnitude(write_word[pair][63:48]);
      end
    end
    release_now = pending_valid & ~release_valid & (~user_outstanding[pending_user] | (&seen));
    release_headroom = pending_first ? pending_headroom : headroom;
  end

  assign release_ready = release_valid | release_now;
  assign release_scale_out = release_valid ? release_scale : release_scale_next;

  always_comb begin
    release_scale_next = 2'd0;
    if (release_headroom[14]) begin
      release_scale_next = pending_three ? 2'd3 : 2'd2;
    end else if (release_headroom[13]) begin
      release_scale_next = pending_three ? 2'd2 : 2'd1;
    end else if (release_headroom[12]) begin
      release_scale_next = pending_three ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      release_valid <= 1'b0;
      kernel_exponent_write <= 1'b0;
    end else begin
      kernel_exponent_write <= 1'b0;
      if (state == LAUNCH) begin
        pending_valid <= 1'b1;
      end else if (release_now) begin
        pending_valid <= 1'b0;
      end
      if (release_now) begin
        kernel_exponent_write <= pending_last;
      end
      if (release_now && !release_taken) begin
        release_valid <= 1'b1;
      end else if (release_taken) begin
        release_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LAUNCH) begin
      pending_user <= selected;
      pending_first <= entry_dimension == 2'd0;
      pending_three <= pair_three;
      pending_last <= pair_finished;
      pending_headroom <= entry_headroom;
    end
    if (release_now) begin
      release_scale <= release_scale_next;
      kernel_exponent_index <= pending_user;
      kernel_exponent <= user_exponent[pending_user] + 5'(release_scale_next);
    end
  end

  // per-user progress, completion and headroom
  always_ff @(posedge clk) begin
    if (rst) begin
      user_present <= '0;
      user_finished <= '0;
      user_outstanding <= '0;
      user_seen <= '0;
    end else begin
      if (state == IDLE && kernel_start) begin
        for (int index = 0; index < USERS; index++) begin
          user_present[index] <= 5'(index) < kernel_user_count;
          user_finished[index] <= 1'b0;
          user_outstanding[index] <= 1'b0;
          user_seen[index] <= '0;
        end
      end else begin
        for (int index = 0; index < USERS; index++) begin
          logic [1:0] seen;
          for (int pair = 0; pair < PAIRS; pair++) begin
            seen[pair] = user_seen[index][pair]
                       | (write_valid[pair] & write_token[pair].pass_end
                          & (write_token[pair].user == 4'(index)));
          end
          if (&seen) begin
            user_seen[index] <= '0;
            user_outstanding[index] <= 1'b0;
          end else begin
            user_seen[index] <= seen;
          end
          if (release_now && pending_user == 4'(index)) begin
            user_outstanding[index] <= 1'b1;
          end
        end
        if (state == LAUNCH) begin
          user_finished[selected] <= pair_finished;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && kernel_start) begin
      for (int index = 0; index < USERS; index++) begin
        user_dimension[index] <= '0;
        user_stage[index] <= '0;
        user_exponent[index] <= '0;
      end
    end else begin
      if (state == LAUNCH) begin
        user_dimension[selected] <= pair_dimension;
        user_stage[selected] <= pair_stage;
      end
      if (release_now) begin
        user_exponent[pending_user] <= user_exponent[pending_user] + 5'(release_scale_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < USERS; index++) begin
      logic [14:0] merged;
      merged = user_headroom[index];
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (write_valid[pair] && write_token[pair].user == 4'(index)) begin
          merged = merged
                 | magnitude(write_word[pair][15:0])
                 | magnitude(write_word[pair][31:16])
                 | magnitude(write_word[pair][47:32])
                 | magnitude(write_word[pair][63:48]);
        end
      end
      if (release_now && pending_user == 4'(index)) begin
        user_headroom[index] <= '0;
      end else begin
        user_headroom[index] <= merged;
      end
    end
  end

  // butterflies, elements and the address register
  kernel_butterfly_generator generator (
    .clk                     (clk),
    .rst                     (rst),
    .start                   (generator_start),
    .level_step              (level_step),
    .level_step_less         (level_step_less),
    .level_last              (level_last),
    .butterfly_count         (butterfly_count),
    .twiddle_start           (twiddle_start),
    .twiddle_partner         (twiddle_partner),
    .twiddle_step            (twiddle_step),
    .twiddle_step_less       (twiddle_step_less),
    .twiddle_inner_step      (twiddle_inner_step),
    .twiddle_inner_step_less (twiddle_inner_step_less),
    .offer                   (offer),
    .take                    (take),
    .butterfly_valid         (butterfly_valid),
    .butterfly_address       (butterfly_address),
    .butterfly_twiddle       (butterfly_twiddle),
    .butterfly_twiddle_step  (butterfly_twiddle_step),
    .butterfly_final         (butterfly_final),
    .butterfly_first         (butterfly_first),
    .busy                    (generator_busy)
  );

  kernel_slot_buffer slots (
    .clk                    (clk),
    .rst                    (rst),
    .offer                  (offer),
    .take                   (take),
    .butterfly_valid        (butterfly_valid),
    .butterfly_address      (butterfly_address),
    .butterfly_twiddle      (butterfly_twiddle),
    .butterfly_twiddle_step (butterfly_twiddle_step),
    .butterfly_final        (butterfly_final),
    .butterfly_first        (butterfly_first),
    .stride                 (stride),
    .stride_less            (stride_less),
    .quarter                (quarter),
    .base_half              (base_half),
    .twiddle_modulus        (twiddle_modulus),
    .radix                  (radix),
    .first_pass             (first_pass),
    .table_code             (table_code),
    .user                   (pass_user),
    .release_valid          (release_ready),
    .release_scale          (release_scale_out),
    .release_taken          (release_taken),
    .read_valid             (read_valid),
    .read_word              (read_word),
    .read_token             (read_token),
    .read_stall             (read_stall),
    .twiddle_valid          (twiddle_valid),
    .twiddle_table          (twiddle_table),
    .twiddle_exponent       (twiddle_exponent),
    .write_valid            (write_valid),
    .write_token            (write_token),
    .idle                   (buffer_idle)
  );

  // the kernel reports done only with nothing left in flight
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (state != FINISH || pending_valid || release_valid || user_outstanding != '0
              || (buffer_idle && !generator_busy))
        else $error("kernel done with butterflies still queued");
    end
  end

  // Keep the lanes and the twiddle unit clocked a few cycles past the end,
  // so that their output registers return to idle before the gates close.
  always_ff @(posedge clk) begin
    if (rst) begin
      activity <= '0;
    end else begin
      activity <= {activity[2:0], ~kernel_done};
    end
  end

  assign pair_active = {PAIRS{(|activity) | ~kernel_done}};
  assign twiddle_active = (|activity) | ~kernel_done;

endmodule
