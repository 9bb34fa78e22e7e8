// Drain controller

module drain_controller
  import ester_dft_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // drain table, held by the set manager
  input  logic                 drain_start,
  input  logic [4:0]           drain_user_count,
  output logic [3:0]           drain_read_index,
  input  user_entry_t          drain_read_entry,
  output logic                 drain_user_done,
  output logic [11:0]          drain_user_length,
  output logic                 drain_busy,

  // reads from the idle set
  output logic                 drain_valid,
  output logic [WORD_BITS-1:0] drain_word,
  output logic [3:0]           drain_tag,
  input  logic                 drain_stall,
  input  logic                 drain_read_valid,
  input  logic [63:0]          drain_read_data,
  input  logic [3:0]           drain_read_tag,

  // samples to the output port
  output logic                 out_valid,
  output logic [31:0]          out_data,
  output logic [8:0]           out_user,
  output logic                 out_last,
  input  logic                 out_ready
);

  // Reads are issued only against free FIFO entries. A credit comes back
  // about nine cycles after it is spent, so ten entries keep one sample per cycle.
  localparam int DEPTH = 10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_SETUP,
    STATE_RUN
  } drain_state_t;

  drain_state_t state;
  logic [4:0]   user_count;
  logic [3:0]   user_index;
  logic [2:0]   setup_step;
  logic         advance;
  logic         emit;
  logic [3:0]   credits;

  // the whole address pipeline holds while a read waits on its bank
  assign advance = ~(drain_valid & drain_stall);
  assign emit = (state == STATE_RUN) & advance & (credits != 4'd0);

  // user parameters
  logic [11:0] length;
  logic [11:0] last_k;
  logic [10:0] half_length;
  logic [9:0]  quarter_length;
  logic [10:0] base_word;
  logic [3:0]  exponent_a;
  logic [2:0]  exponent_b;
  logic [1:0]  exponent_c;
  logic [9:0]  m_last;
  logic        parity;

  // per-digit address steps, modulo N/2
  logic [10:0] step_2 [5];
  logic [10:0] step_3 [6];
  logic [10:0] step_5 [3];
  logic [11:0] power_3;
  logic [11:0] power_5;

  // counters for the current k
  logic [11:0] k;
  logic        half;
  logic [9:0]  m;
  logic [1:0]  digit_3 [6];
  logic [2:0]  digit_5 [3];
  logic [10:0] address_2;
  logic [10:0] address_3;
  logic [10:0] address_5;

  // Form the sum and the reduced sum side by side rather than one after the
  // other, because this adder closes the one-cycle loop of each accumulator.
  function automatic logic [10:0] add_modulo(input logic [10:0] x, input logic [10:0] y, input logic [10:0] modulus);
    logic [10:0] sum;
    logic [11:0] reduced;
    sum = x + y;
    reduced = {1'b0, x} + {1'b0, y} - {1'b0, modulus};
    add_modulo = reduced[11] ? sum : reduced[10:0];
  endfunction

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      user_count <= '0;
      user_index <= '0;
      setup_step <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (drain_start) begin
            state <= STATE_LOAD;
            user_count <= drain_user_count;
            user_index <= '0;
          end
        end
        STATE_LOAD: begin
          if (advance) begin
            state <= STATE_SETUP;
            setup_step <= '0;
          end
        end
        STATE_SETUP: begin
          if (advance) begin
            setup_step <= setup_step + 3'd1;
            if (setup_step == 3'd5)
              state <= STATE_RUN;
          end
        end
        default: begin
          if (emit && k == last_k) begin
            if (5'(user_index) + 5'd1 < user_count) begin
              user_index <= user_index + 4'd1;
              state <= STATE_LOAD;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign drain_read_index = user_index;

  // load a user
  logic [11:0] five_power;
  logic [11:0] three_power;

  always_comb begin
    case (drain_read_entry.c)
      2'd0: five_power = 12'd1;
      2'd1: five_power = 12'd5;
      2'd2: five_power = 12'd25;
      default: five_power = 12'd125;
    endcase
  end

  always_comb begin
    case (drain_read_entry.b)
      3'd0: three_power = 12'd3;
      3'd1: three_power = 12'd9;
      3'd2: three_power = 12'd27;
      3'd3: three_power = 12'd81;
      3'd4: three_power = 12'd243;
      default: three_power = 12'd729;
    endcase
  end

  logic load;

  assign load = (state == STATE_LOAD) & advance;

  always_ff @(posedge clk) begin
    if (load) begin
      length <= drain_read_entry.length;
      last_k <= drain_read_entry.length - 12'd1;
      half_length <= drain_read_entry.length[11:1];
      quarter_length <= drain_read_entry.length[11:2];
      base_word <= drain_read_entry.base[11:1];
      exponent_a <= drain_read_entry.a;
      exponent_b <= drain_read_entry.b;
      exponent_c <= drain_read_entry.c;
      m_last <= (10'd2 << drain_read_entry.a) - 10'd1;
      parity <= user_index[0];
      power_3 <= five_power << (drain_read_entry.a + 4'd2);
      power_5 <= three_power << (drain_read_entry.a + 4'd2);
    end else if (state == STATE_SETUP && advance) begin
      power_3 <= power_3 + (power_3 << 1);
      power_5 <= power_5 + (power_5 << 2);
    end
  end

  // Steps of n1': radix-4 digits from the least significant, with a last
  // radix-2 digit when a is even. Digit j weighs N >> (2j + 3), or N >> (2j + 2)
  // for the radix-2 digit, and its step is its weight plus the weight below.
  logic [11:0] weight_2 [5];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      if (!exponent_a[0] && exponent_a[3:1] == 3'(j))
        weight_2[j] = length >> (2 * j + 2);
      else
        weight_2[j] = length >> (2 * j + 3);
    end
  end

  // Steps of n2 and n3: digit j of a dimension of size P weighs N / r^(j+1),
  // formed from the smallest weight N/P by repeated multiplication by r.
  logic [3:0] step_index_3;
  logic [3:0] step_index_5;

  assign step_index_3 = {1'b0, exponent_b} - {1'b0, setup_step};
  assign step_index_5 = {2'd0, exponent_c} - 4'd1 - {1'b0, setup_step};

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP && advance) begin
      if (setup_step == 3'd0) begin
        step_2[0] <= weight_2[0][10:0];
        for (int j = 1; j < 5; j++)
          step_2[j] <= 11'(weight_2[j] + weight_2[j - 1]);
      end
      for (int j = 0; j < 6; j++) begin
        if (!step_index_3[3] && step_index_3[2:0] == 3'(j))
          step_3[j] <= (j == 0) ? power_3[10:0] : 11'(power_3 << 2);
      end
      for (int j = 0; j < 3; j++) begin
        if (!step_index_5[3] && step_index_5[2:0] == 3'(j))
          step_5[j] <= (j == 0) ? power_5[10:0] : 11'((power_5 << 2) + (power_5 << 1));
      end
    end
  end

  // Carries of the counters are kept in registers, taken from the next
  // digits, so each accumulator loop starts at a register.
  logic [2:0]  carry_2;
  logic [9:0]  next_m;
  logic [2:0]  next_carry_2;
  logic [10:0] selected_2;
  logic [10:0] selected_3;
  logic [10:0] selected_5;
  logic [2:0]  carry_3;
  logic        wrap_3;
  logic [1:0]  carry_5;
  logic        wrap_5;
  logic [1:0]  next_digit_3 [6];
  logic [2:0]  next_digit_5 [3];
  logic [5:0]  next_full_3;
  logic [2:0]  next_full_5;
  logic [2:0]  next_carry_3;
  logic [1:0]  next_carry_5;

  // next n1' counter, whose radix-4 digits are bit pairs
  always_comb begin
    next_m = (m == m_last) ? 10'd0 : m + 10'd1;
    next_carry_2 = 3'd4;
    for (int j = 4; j >= 0; j--) begin
      if (next_m[2 * j +: 2] != 2'd3)
        next_carry_2 = 3'(j);
    end
  end

  // steps of the carried digits
  always_comb begin
    selected_2 = '0;
    selected_3 = '0;
    selected_5 = '0;
    for (int j = 0; j < 5; j++) begin
      if (carry_2 == 3'(j))
        selected_2 = step_2[j];
    end
    for (int j = 0; j < 6; j++) begin
      if (carry_3 == 3'(j))
        selected_3 = step_3[j];
    end
    for (int j = 0; j < 3; j++) begin
      if (carry_5 == 2'(j))
        selected_5 = step_5[j];
    end
  end

  // next radix-3 digits
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (wrap_3 || 3'(j) < carry_3)
        next_digit_3[j] = 2'd0;
      else if (3'(j) == carry_3)
        next_digit_3[j] = digit_3[j] + 2'd1;
      else
        next_digit_3[j] = digit_3[j];
      next_full_3[j] = (next_digit_3[j] == 2'd2) | (3'(j) > exponent_b);
    end
    next_carry_3 = 3'd5;
    for (int j = 5; j >= 0; j--) begin
      if (!next_full_3[j])
        next_carry_3 = 3'(j);
    end
  end

  // next radix-5 digits
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (wrap_5 || 2'(j) < carry_5)
        next_digit_5[j] = 3'd0;
      else if (2'(j) == carry_5)
        next_digit_5[j] = digit_5[j] + 3'd1;
      else
        next_digit_5[j] = digit_5[j];
      next_full_5[j] = (next_digit_5[j] == 3'd4) | (2'(j) >= exponent_c);
    end
    next_carry_5 = 2'd2;
    for (int j = 2; j >= 0; j--) begin
      if (!next_full_5[j])
        next_carry_5 = 2'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      k <= '0;
      half <= 1'b0;
      m <= '0;
      address_2 <= '0;
      address_3 <= '0;
      address_5 <= '0;
      for (int j = 0; j < 6; j++)
        digit_3[j] <= '0;
      for (int j = 0; j < 3; j++)
        digit_5[j] <= '0;
      carry_2 <= '0;
      carry_3 <= '0;
      wrap_3 <= 1'b0;
      carry_5 <= '0;
      wrap_5 <= drain_read_entry.c == 2'd0;
    end else if (emit) begin
      k <= k + 12'd1;

      // dimension of P2: the half, then n1'
      half <= ~half;
      if (half) begin
        m <= next_m;
        carry_2 <= next_carry_2;
        if (m == m_last)
          address_2 <= '0;
        else
          address_2 <= add_modulo(address_2, selected_2, half_length);
      end

      // dimension of P3
      digit_3 <= next_digit_3;
      carry_3 <= next_carry_3;
      wrap_3 <= &next_full_3;
      if (wrap_3)
        address_3 <= '0;
      else
        address_3 <= add_modulo(address_3, selected_3, half_length);

      // dimension of P5
      digit_5 <= next_digit_5;
      carry_5 <= next_carry_5;
      wrap_5 <= &next_full_5;
      if (wrap_5)
        address_5 <= '0;
      else
        address_5 <= add_modulo(address_5, selected_5, half_length);
    end
  end

  // The pipeline keeps its own copy of the user's sizes, taken when the
  // previous user's reads have left it, so users can follow back to back.
  logic [10:0] pipe_half_length;
  logic [9:0]  pipe_quarter_length;
  logic [10:0] pipe_base_word;

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP && setup_step == 3'd5 && advance) begin
      pipe_half_length <= half_length;
      pipe_quarter_length <= quarter_length;
      pipe_base_word <= base_word;
    end
  end

  // address pipeline: two modular sums, the local word, the set word
  logic        sum_valid;
  logic        sum_half;
  logic        sum_last;
  logic        sum_parity;
  logic [10:0] sum_23;
  logic [10:0] sum_5;
  logic        element_valid;
  logic        element_half;
  logic        element_last;
  logic        element_parity;
  logic [10:0] element;
  logic        local_valid;
  logic        local_half;
  logic        local_last;
  logic        local_parity;
  logic [10:0] local_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      element_valid <= 1'b0;
      local_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= emit;
      element_valid <= sum_valid;
      local_valid <= element_valid;
      drain_valid <= local_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_half <= half;
      sum_last <= k == last_k;
      sum_parity <= parity;
      sum_23 <= add_modulo(address_2, address_3, pipe_half_length);
      sum_5 <= address_5;

      element_half <= sum_half;
      element_last <= sum_last;
      element_parity <= sum_parity;
      element <= add_modulo(sum_23, sum_5, pipe_half_length);

      local_half <= element_half;
      local_last <= element_last;
      local_parity <= element_parity;
      local_word <= {1'b0, element[10:1]} + (element[0] ? {1'b0, pipe_quarter_length} : 11'd0);

      drain_word <= pipe_base_word + local_word;
      drain_tag <= {1'b0, local_parity, local_last, local_half};
    end
  end

  // user details for the returning reads, one slot per user parity
  logic [3:0]  slot_tag [2];
  logic [4:0]  slot_exponent [2];
  logic [11:0] slot_length [2];

  always_ff @(posedge clk) begin
    if (load) begin
      slot_tag[user_index[0]] <= drain_read_entry.tag;
      slot_exponent[user_index[0]] <= drain_read_entry.exponent;
      slot_length[user_index[0]] <= drain_read_entry.length;
    end
  end

  // returning reads: pick the half and queue the sample
  logic [31:0]      fifo_data [DEPTH];
  logic [8:0]       fifo_user [DEPTH];
  logic             fifo_last [DEPTH];
  logic [DEPTH-1:0] fifo_write;
  logic [DEPTH-1:0] fifo_read;
  logic [3:0]       fifo_count;
  logic             fifo_pop;
  logic             return_parity;
  logic             return_last;

  assign return_parity = drain_read_tag[2];
  assign return_last = drain_read_tag[1];
  assign fifo_pop = out_valid & out_ready;

  // pointers are one-hot, so the head is an AND-OR of the entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (drain_read_valid && fifo_write[entry]) begin
        fifo_data[entry] <= drain_read_tag[0] ? drain_read_data[63:32] : drain_read_data[31:0];
        fifo_user[entry] <= {slot_tag[return_parity], slot_exponent[return_parity]};
        fifo_last[entry] <= return_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= DEPTH'(1);
      fifo_read <= DEPTH'(1);
      fifo_count <= '0;
      credits <= 4'(DEPTH);
    end else begin
      if (drain_read_valid)
        fifo_write <= {fifo_write[DEPTH-2:0], fifo_write[DEPTH-1]};
      if (fifo_pop)
        fifo_read <= {fifo_read[DEPTH-2:0], fifo_read[DEPTH-1]};
      fifo_count <= fifo_count + {3'd0, drain_read_valid} - {3'd0, fifo_pop};
      credits <= credits - {3'd0, emit} + {3'd0, fifo_pop};
    end
  end

  always_comb begin
    out_data = '0;
    out_user = '0;
    out_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (fifo_read[entry]) begin
        out_data = out_data | fifo_data[entry];
        out_user = out_user | fifo_user[entry];
        out_last = out_last | fifo_last[entry];
      end
    end
  end

  assign out_valid = fifo_count != 4'd0;

  // a user is drained when its last read returns
  logic [4:0] users_returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_user_done <= 1'b0;
      drain_busy <= 1'b0;
      users_returned <= '0;
    end else begin
      drain_user_done <= drain_read_valid & return_last;
      if (drain_start) begin
        drain_busy <= 1'b1;
        users_returned <= '0;
      end else if (drain_user_done) begin
        users_returned <= users_returned + 5'd1;
        if (users_returned + 5'd1 == user_count)
          drain_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read_valid && return_last)
      drain_user_length <= slot_length[return_parity];
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drain_read_valid && fifo_count == 4'(DEPTH)))
        else $error("drain FIFO overflow");
      assert (!(drain_start && drain_busy))
        else $error("drain started while busy");
    end
  end

endmodule
