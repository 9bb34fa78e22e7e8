// Kernel slot buffer and issue stage

module kernel_slot_buffer
  import ester_dft_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // butterfly pairs from the generator
  input  logic                              offer,
  output logic                              take,
  input  logic [PAIRS-1:0]                  butterfly_valid,
  input  logic [PAIRS-1:0][11:0]            butterfly_address,
  input  logic [PAIRS-1:0][9:0]             butterfly_twiddle,
  input  logic [PAIRS-1:0][9:0]             butterfly_twiddle_step,
  input  logic [PAIRS-1:0]                  butterfly_final,
  input  logic                              butterfly_first,

  // pass configuration, sampled with each slot
  input  logic [11:0]                       stride,
  input  logic [12:0]                       stride_less,
  input  logic [9:0]                        quarter,
  input  logic [10:0]                       base_half,
  input  logic [10:0]                       twiddle_modulus,
  input  logic [1:0]                        radix,
  input  logic                              first_pass,
  input  logic [1:0]                        table_code,
  input  logic [3:0]                        user,

  // pass release with its scale
  input  logic                              release_valid,
  input  logic [1:0]                        release_scale,
  output logic                              release_taken,

  // address register
  output logic [PAIRS-1:0]                  read_valid,
  output logic [PAIRS-1:0][WORD_BITS-1:0]   read_word,
  output kernel_token_t [PAIRS-1:0]         read_token,
  input  logic                              read_stall,
  output logic [PAIRS-1:0]                  twiddle_valid,
  output logic [PAIRS-1:0][1:0]             twiddle_table,
  output logic [PAIRS-1:0][9:0]             twiddle_exponent,

  // lane outputs, to check the predicted write schedule
  input  logic [PAIRS-1:0]                  write_valid,
  input  kernel_token_t [PAIRS-1:0]         write_token,

  output logic                              idle
);

  localparam int ENTRIES = 5;
  localparam int WINDOW = 3;
  localparam int DEPTH = 5;

  // A write reaches the pair write register LANE_LATENCY + 5 + t cycles
  // after the butterfly's last element leaves the address register.
  localparam int WRITE_DELAY = LANE_LATENCY + 5;
  localparam int SCHEDULE = WRITE_DELAY + DEPTH;

  typedef struct packed {
    logic [2:0]       last;
    logic [1:0]       radix;
    logic             first_pass;
    logic [1:0]       table_code;
    logic [3:0]       user;
    logic             pass_tag;
    logic             pair_valid;
    logic [PAIRS-1:0] final_flag;
    logic             split;
  } slot_info_t;

  // element generators
  logic                            building;
  logic [2:0]                      build_entry;
  logic [2:0]                      build_step;
  slot_info_t                      build_info;
  logic [11:0]                     build_stride;
  logic [12:0]                     build_stride_less;
  logic [9:0]                      build_quarter;
  logic [10:0]                     build_base_half;
  logic                            build_conflict;
  logic                            build_done;
  logic                            build_tag;
  logic [2:0]                      radix_last;
  logic [ENTRIES-1:0]              available;
  logic [2:0]                      free_entry;

  logic [PAIRS-1:0][11:0]          element_address;
  logic [PAIRS-1:0][9:0]           element_twiddle;
  logic [PAIRS-1:0][WORD_BITS-1:0] element_word;
  logic                            element_same_bank;

  // slot entries and their age order
  logic [ENTRIES-1:0]                                  entry_busy;
  logic [ENTRIES-1:0][PAIRS-1:0][DEPTH-1:0][WORD_BITS-1:0] entry_word;
  logic [ENTRIES-1:0][PAIRS-1:0][DEPTH-1:0][9:0]       entry_twiddle;
  slot_info_t [ENTRIES-1:0]                            entry_info;
  logic [ENTRIES-1:0][2:0]                             queue;
  logic [2:0]                                          queue_count;

  // issue state
  logic                            active;
  logic [2:0]                      issue_entry;
  logic [2:0]                      issue_step;
  logic                            issue_second;
  logic                            issue_tag;
  logic [1:0]                      pass_scale;
  logic [2:0]                      bubbles;
  logic [2:0]                      previous_last;
  logic [PAIRS-1:0]                twiddle_request;
  slot_info_t                      issue_info;
  logic [PAIRS-1:0][DEPTH-1:0][2:0] flight_bank;

  // choice of the next slot
  logic [WINDOW-1:0]               candidate_ok;
  logic [WINDOW-1:0][3:0]          candidate_cost;
  logic [ENTRIES-1:0][3:0]         entry_cost;
  logic [ENTRIES-1:0]              entry_built;
  logic [ENTRIES-1:0]              entry_rated;
  logic                            plan_valid;
  logic [2:0]                      plan_position;
  logic [2:0]                      plan_entry;
  logic                            choose_valid;
  logic [2:0]                      choose_position;
  logic [2:0]                      choose_entry;

  // predicted pair write register banks, index 0 being this cycle
  logic [SCHEDULE-1:0][PAIRS-1:0]       schedule_valid;
  logic [SCHEDULE-1:0][PAIRS-1:0][2:0]  schedule_bank;

  logic                            start;
  logic                            start_ok;
  logic                            new_pass;
  logic                            guard_ok;
  logic                            issue;
  logic                            half_end;
  logic                            slot_end;
  logic [2:0]                      current_entry;
  logic [2:0]                      current_step;
  logic                            current_second;
  slot_info_t                      current_info;
  logic [ENTRIES-1:0]              freed;
  logic [PAIRS-1:0]                pair_on;
  logic [1:0]                      issue_scale;
  logic [9:0]                      joint_exponent;
  logic [PAIRS-1:0]                leave_last;

  // entry reads
  slot_info_t [WINDOW-1:0]                    window_info;
  logic [WINDOW-1:0]                          window_rated;
  logic [WINDOW-1:0][3:0]                     window_cost;
  slot_info_t                                 plan_info;
  logic [PAIRS-1:0][DEPTH-1:0][WORD_BITS-1:0] plan_words;
  logic [PAIRS-1:0][DEPTH-1:0][WORD_BITS-1:0] current_words;
  logic [PAIRS-1:0][DEPTH-1:0][9:0]           current_twiddles;
  logic [PAIRS-1:0][WORD_BITS-1:0]            current_word;
  logic [PAIRS-1:0][9:0]                      current_twiddle;

  // entry and element indices in range
  // The checks wait for a known reset, which is unknown at power-up in a
  // four-state simulation.
  for (genvar position = 0; position < ENTRIES; position++) begin : g_queue_range
    assert property (@(posedge clk) disable iff (rst !== 1'b0) queue[position] < 3'(ENTRIES))
      else $error("queue position %0d names entry %0d", position, queue[position]);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   plan_entry < 3'(ENTRIES) && current_entry < 3'(ENTRIES))
    else $error("planned entry %0d or current entry %0d out of range", plan_entry, current_entry);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) current_step < 3'(DEPTH))
    else $error("current element %0d out of range", current_step);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !building || (build_entry < 3'(ENTRIES) && build_step < 3'(DEPTH)))
    else $error("built entry %0d or element %0d out of range", build_entry, build_step);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !build_done || queue_count < 3'(ENTRIES))
    else $error("built entry joins a full queue");

  // An index past the last entry or element reads the last one, so that no
  // read can leave its array, even in a cycle whose index is not used.
  for (genvar position = 0; position < WINDOW; position++) begin : g_window
    logic [2:0] entry;

    assign entry = queue[position];
    assign window_info[position] = entry[2] ? entry_info[ENTRIES-1] : entry_info[entry[1:0]];
    assign window_rated[position] = entry[2] ? entry_rated[ENTRIES-1] : entry_rated[entry[1:0]];
    assign window_cost[position] = entry[2] ? entry_cost[ENTRIES-1] : entry_cost[entry[1:0]];
  end

  assign plan_info = plan_entry[2] ? entry_info[ENTRIES-1] : entry_info[plan_entry[1:0]];
  assign plan_words = plan_entry[2] ? entry_word[ENTRIES-1] : entry_word[plan_entry[1:0]];
  assign current_words = current_entry[2] ? entry_word[ENTRIES-1] : entry_word[current_entry[1:0]];
  assign current_twiddles = current_entry[2] ? entry_twiddle[ENTRIES-1] : entry_twiddle[current_entry[1:0]];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_current
    assign current_word[pair] = current_step[2] ? current_words[pair][DEPTH-1]
                                                : current_words[pair][current_step[1:0]];
    assign current_twiddle[pair] = current_step[2] ? current_twiddles[pair][DEPTH-1]
                                                   : current_twiddles[pair][current_step[1:0]];
  end

  // radix code to last element index
  always_comb begin
    case (radix)
      RADIX_2: radix_last = 3'd1;
      RADIX_3: radix_last = 3'd2;
      RADIX_4: radix_last = 3'd3;
      default: radix_last = 3'd4;
    endcase
  end

  // accept a butterfly pair when the element generators and an entry are free
  assign build_done = building & (build_step == build_info.last);

  always_comb begin
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      // an entry may be refilled from the cycle its last element issues
      available[entry] = ~entry_busy[entry] | freed[entry];
      if (available[entry]) begin
        free_entry = 3'(entry);
      end
    end
  end

  assign take = offer & (~building | build_done) & (|available);

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    kernel_address_generator generator (
      .clk             (clk),
      .load            (take),
      .start_address   (butterfly_address[pair]),
      .start_twiddle   (butterfly_twiddle[pair]),
      .twiddle_step    (butterfly_twiddle_step[pair]),
      .twiddle_modulus (twiddle_modulus),
      .advance         (building),
      .stride          (build_stride),
      .stride_less     (build_stride_less),
      .address         (element_address[pair]),
      .twiddle         (element_twiddle[pair])
    );

    // set word of the element: base/2 + (b >> 1) + (b & 1) N/4, modulo 2048
    assign element_word[pair] = build_base_half
                              + WORD_BITS'(element_address[pair][11:1])
                              + (element_address[pair][0] ? WORD_BITS'(build_quarter) : '0);
  end

  assign element_same_bank = build_info.pair_valid
                           & (bank_of(element_word[0]) == bank_of(element_word[1]));

  // slot builder
  always_ff @(posedge clk) begin
    if (rst) begin
      building <= 1'b0;
      build_tag <= 1'b0;
    end else begin
      if (take) begin
        building <= 1'b1;
        if (butterfly_first) begin
          build_tag <= ~build_tag;
        end
      end else if (build_done) begin
        building <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      build_entry <= free_entry;
      build_step <= '0;
      build_stride <= stride;
      build_stride_less <= stride_less;
      build_quarter <= quarter;
      build_base_half <= base_half;
      build_info.last <= radix_last;
      build_info.radix <= radix;
      build_info.first_pass <= first_pass;
      build_info.table_code <= table_code;
      build_info.user <= user;
      build_info.pass_tag <= butterfly_first ? ~build_tag : build_tag;
      build_info.pair_valid <= butterfly_valid[1];
      build_info.final_flag <= butterfly_final;
      build_info.split <= 1'b0;
    end else if (building) begin
      build_step <= build_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (building) begin
      if (build_step == '0) begin
        build_conflict <= element_same_bank;
      end else begin
        build_conflict <= build_conflict | element_same_bank;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        entry_word[build_entry][pair][build_step] <= element_word[pair];
        entry_twiddle[build_entry][pair][build_step] <= element_twiddle[pair];
      end
    end
    if (build_done) begin
      entry_info[build_entry] <= build_info;
      entry_info[build_entry].split <= element_same_bank | build_conflict;
    end
  end

  // Rate every entry by the number of its reads that the predicted writes
  // would stall, were it to start in two cycles.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [3:0] cost;
      cost = '0;
      for (int t = 0; t < DEPTH; t++) begin
        if (3'(t) <= entry_info[entry].last) begin
          for (int pair = 0; pair < PAIRS; pair++) begin
            logic [2:0] bank;
            bank = bank_of(entry_word[entry][pair][t]);
            if ((pair == 0 || entry_info[entry].pair_valid) && !(pair == 1 && entry_info[entry].split)) begin
              for (int other = 0; other < PAIRS; other++) begin
                if (schedule_valid[t + 3][other] && schedule_bank[t + 3][other] == bank) begin
                  cost = cost + 4'd1;
                end
              end
            end
          end
        end
      end
      entry_cost[entry] <= cost;
    end
  end

  // An entry's cost counts once it was formed from all of its words.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_built <= '0;
      entry_rated <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (build_done && build_entry == 3'(entry)) begin
          entry_built[entry] <= 1'b1;
        end else if (start && plan_entry == 3'(entry)) begin
          entry_built[entry] <= 1'b0;
        end
      end
      entry_rated <= entry_built & ~({ENTRIES{start}} & (ENTRIES'(1) << plan_entry));
    end
  end

  // Pick the next slot among the three oldest of the pass, the cheapest
  // first. Slots that hold a pass end keep their place, so that the pass end
  // flags stay last.
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      candidate_ok[position] = (3'(position) < queue_count)
                             & (window_info[position].pass_tag == window_info[0].pass_tag)
                             & ((position == 0) | ~(|window_info[position].final_flag));
      candidate_cost[position] = window_rated[position] ? window_cost[position] : 4'd15;
    end
  end

  always_comb begin
    logic [3:0] chosen_cost;
    choose_valid = candidate_ok[0];
    choose_position = '0;
    choose_entry = queue[0];
    chosen_cost = candidate_cost[0];
    for (int position = 1; position < WINDOW; position++) begin
      if (candidate_ok[position] && candidate_cost[position] < chosen_cost) begin
        choose_position = 3'(position);
        choose_entry = queue[position];
        chosen_cost = candidate_cost[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
      plan_entry <= '0;
    end else begin
      plan_valid <= choose_valid;
      plan_entry <= choose_entry;
    end
    plan_position <= choose_position;
  end

  // current element: the active slot's, or the first one of the planned slot
  assign current_entry = active ? issue_entry : plan_entry;
  assign current_step = active ? issue_step : 3'd0;
  assign current_second = active & issue_second;
  assign current_info = active ? issue_info : plan_info;
  assign half_end = current_step == current_info.last;
  assign slot_end = half_end & (~current_info.split | current_second);

  // A butterfly's last element must follow the previous one's by at least
  // the previous radix, so that the lane outputs never overlap.
  assign guard_ok = ({1'b0, bubbles} + {1'b0, plan_info.last}) >= {1'b0, previous_last};

  assign new_pass = plan_info.pass_tag != issue_tag;
  assign start_ok = plan_valid & guard_ok & (~new_pass | release_valid);
  assign start = ~read_stall & ~active & start_ok;
  assign issue = ~read_stall & (active | start_ok);
  assign release_taken = start & new_pass;
  assign issue_scale = release_taken ? release_scale : pass_scale;

  // Slots whose pairs meet on a bank issue one pair at a time, so that
  // neither the reads nor the later writes of the two pairs share a bank.
  assign pair_on[0] = ~current_info.split | ~current_second;
  assign pair_on[1] = current_info.pair_valid & (~current_info.split | current_second);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      freed[entry] = issue & slot_end & (current_entry == 3'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      entry_busy <= '0;
      queue_count <= '0;
      issue_tag <= 1'b0;
      issue_step <= '0;
      issue_second <= 1'b0;
      bubbles <= 3'd7;
      previous_last <= '0;
      queue <= '0;
    end else begin
      logic [2:0]               count;
      logic [ENTRIES-1:0][2:0]  order;
      logic [ENTRIES-1:0]       busy;

      // a slot leaves the queue when it starts, and joins it when built
      count = queue_count;
      order = queue;
      if (start) begin
        for (int position = 0; position < ENTRIES - 1; position++) begin
          if (3'(position) >= plan_position) begin
            order[position] = order[position + 1];
          end
        end
        count = count - 3'd1;
      end
      if (build_done) begin
        order[count] = build_entry;
        count = count + 3'd1;
      end
      queue <= order;
      queue_count <= count;

      busy = entry_busy & ~freed;
      if (take) begin
        busy[free_entry] = 1'b1;
      end
      entry_busy <= busy;

      if (issue) begin
        if (start) begin
          issue_entry <= plan_entry;
          issue_info <= plan_info;
          issue_tag <= plan_info.pass_tag;
        end
        if (slot_end) begin
          active <= 1'b0;
        end else if (half_end) begin
          active <= 1'b1;
          issue_step <= '0;
          issue_second <= 1'b1;
        end else begin
          active <= 1'b1;
          issue_step <= current_step + 3'd1;
          issue_second <= current_second;
        end
      end

      // bubbles since the last butterfly end, for the radix change
      if (!read_stall) begin
        if (issue && half_end) begin
          bubbles <= '0;
          previous_last <= current_info.last;
        end else if (!issue && bubbles != 3'd7) begin
          bubbles <= bubbles + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_taken) begin
      pass_scale <= release_scale;
    end
  end

  // banks of the slot in flight, for the write schedule
  always_ff @(posedge clk) begin
    if (start) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int t = 0; t < DEPTH; t++) begin
          flight_bank[pair][t] <= bank_of(plan_words[pair][t]);
        end
      end
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_leave
    assign leave_last[pair] = read_valid[pair] & ~read_stall & read_token[pair].last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      schedule_valid <= '0;
    end else begin
      for (int index = 0; index < SCHEDULE - 1; index++) begin
        schedule_valid[index] <= schedule_valid[index + 1];
        schedule_bank[index] <= schedule_bank[index + 1];
      end
      schedule_valid[SCHEDULE - 1] <= '0;
      schedule_bank[SCHEDULE - 1] <= '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (leave_last[pair]) begin
          for (int t = 0; t < DEPTH; t++) begin
            if (3'(t) <= read_token_last(read_token[pair].radix)) begin
              schedule_valid[WRITE_DELAY - 1 + t][pair] <= 1'b1;
              schedule_bank[WRITE_DELAY - 1 + t][pair] <= flight_bank[pair][t];
            end
          end
        end
      end
    end
  end

  function automatic logic [2:0] read_token_last(input logic [1:0] code);
    case (code)
      RADIX_2: read_token_last = 3'd1;
      RADIX_3: read_token_last = 3'd2;
      RADIX_4: read_token_last = 3'd3;
      default: read_token_last = 3'd4;
    endcase
  endfunction

  // address register
  assign joint_exponent = pair_on[0] ? current_twiddle[0] : current_twiddle[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      twiddle_request <= '0;
    end else if (!read_stall) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        read_valid[pair] <= issue & pair_on[pair];
        if (current_info.table_code == TABLE_729) begin
          twiddle_request[pair] <= issue;
        end else begin
          twiddle_request[pair] <= issue & pair_on[pair];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        read_word[pair] <= current_word[pair];
        read_token[pair].first <= current_step == '0;
        read_token[pair].last <= half_end;
        read_token[pair].radix <= current_info.radix;
        read_token[pair].first_pass <= current_info.first_pass;
        read_token[pair].scale <= issue_scale;
        read_token[pair].user <= current_info.user;
        read_token[pair].pass_end <= half_end & current_info.final_flag[pair];
        read_token[pair].word <= current_word[pair];
        twiddle_table[pair] <= current_info.table_code;
        // Both pairs ask for the same W_729 entry, so that one lookup serves them.
        if (current_info.table_code == TABLE_729) begin
          twiddle_exponent[pair] <= joint_exponent;
        end else begin
          twiddle_exponent[pair] <= current_twiddle[pair];
        end
      end
    end
  end

  assign twiddle_valid = twiddle_request & {PAIRS{~read_stall}};

  assign idle = ~building & ~(|entry_busy) & ~active & ~(|read_valid);

  // the lanes return every write when the schedule says
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_schedule
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ($past(rst)
                || (write_valid[pair] == schedule_valid[1][pair]
                    && (!write_valid[pair] || bank_of(write_token[pair].word) == schedule_bank[1][pair])))
          else $error("lane pair %0d output off the write schedule", pair);
      end
    end
  end

endmodule
