// Ester-DFT top-level testbench

`timescale 1ns/1ps

module ester_dft_tb;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_DESCRIPTOR = 12'h00C;
  localparam logic [11:0] REG_EARLY = 12'h010;
  localparam logic [11:0] REG_LATE = 12'h014;
  localparam logic [11:0] REG_MISMATCH = 12'h018;
  localparam logic [11:0] REG_DROPPED = 12'h01C;
  localparam logic [11:0] REG_TW_ADDR = 12'h020;
  localparam logic [11:0] REG_TW_LOW = 12'h024;
  localparam logic [11:0] REG_TW_HIGH = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'hE5D0_0401;

  // ERROR bits
  localparam int ERROR_EARLY = 0;
  localparam int ERROR_LATE = 1;
  localparam int ERROR_MISMATCH = 2;
  localparam int ERROR_FULL = 3;
  localparam int ERROR_TWIDDLE = 4;
  localparam int ERROR_LENGTH = 5;
  localparam int ERROR_RESYNC = 6;

  // STATUS fields
  localparam logic [31:0] STATUS_QUEUE = 32'h0000_001F;
  localparam logic [31:0] STATUS_KERNEL_BUSY = 32'h0000_0100;
  localparam logic [31:0] STATUS_FILL_BUSY = 32'h0000_0200;
  localparam logic [31:0] STATUS_DRAIN_BUSY = 32'h0000_0400;
  localparam logic [31:0] STATUS_KERNEL_USERS = 32'h001F_0000;
  localparam logic [31:0] STATUS_ALL_BUSY = STATUS_KERNEL_BUSY | STATUS_FILL_BUSY | STATUS_DRAIN_BUSY;
  localparam logic [31:0] STATUS_IDLE_MASK = STATUS_QUEUE | STATUS_ALL_BUSY | STATUS_KERNEL_USERS;

  // APB outcomes, beat plans and push states
  localparam int OKAY = apb_master::OKAY;
  localparam int SLVERR = apb_master::SLVERR;
  localparam int NORMAL = user_record::NORMAL;
  localparam int EARLY = user_record::EARLY;
  localparam int LATE_TLAST = user_record::LATE_TLAST;
  localparam int LATE_TAG = user_record::LATE_TAG;
  localparam int MISMATCH = user_record::MISMATCH;
  localparam int PUSH_OKAY = user_record::PUSH_OKAY;

  // limits
  localparam int QUEUE_DEPTH = 16;
  localparam int TWIDDLE_WORDS = 189;
  localparam longint PROGRESS_CYCLES = 20000;
  localparam int SHOWN_SAMPLES = 3;
  localparam realtime RUN_LIMIT_NS = 1.0e6;

  // real-time goals, in clk cycles
  localparam int SYMBOL_BUDGET = 6583;
  localparam int LATENCY_3240_GOAL = 6000;
  localparam int GOAL_LANES = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [8:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [1:0] trace_read_issue;
  logic [7:0] trace_read_bank;
  logic [1:0] trace_read_return;
  logic [1:0] trace_write_issue;
  logic [7:0] trace_write_bank;
  logic [15:0] trace_bank_write;

  apb_bus apb (
    .pclk(pclk),
    .presetn(presetn)
  );

  ester_dft dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_psel(apb.psel),
    .apb_penable(apb.penable),
    .apb_pwrite(apb.pwrite),
    .apb_paddr(apb.paddr),
    .apb_pwdata(apb.pwdata),
    .apb_prdata(apb.prdata),
    .apb_pready(apb.pready),
    .apb_pslverr(apb.pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .trace_read_issue(trace_read_issue),
    .trace_read_bank(trace_read_bank),
    .trace_read_return(trace_read_return),
    .trace_write_issue(trace_write_issue),
    .trace_write_bank(trace_write_bank),
    .trace_bank_write(trace_bank_write)
  );

  bank_monitor monitor (
    .clk(clk),
    .rst_n(rst_n),
    .read_issue(trace_read_issue),
    .read_bank(trace_read_bank),
    .read_return(trace_read_return),
    .write_issue(trace_write_issue),
    .write_bank(trace_write_bank),
    .bank_write(trace_bank_write)
  );

  // run state
  string test_name = "lengths";
  real period_ns = 0.9042;
  longint cycle = 0;
  longint last_progress = 0;
  realtime last_clk_edge = 0.0;
  logic [31:0] random_state = 32'h2545_F491;
  apb_master master;

  // users in the order of their data
  user_record users [$];
  user_record push_queue [$];
  user_record send_queue [$];
  user_record expect_queue [$];

  // register contents the block must show
  logic [31:0] expected_error = '0;
  int expected_early = 0;
  int expected_late = 0;
  int expected_mismatch = 0;
  int expected_dropped = 0;

  // descriptor queue as the host sees it
  int descriptors_queued = 0;
  int pushes_in_flight = 0;
  bit host_hold = 1'b0;

  // input stream
  user_record source = null;
  int source_beat = 0;
  bit source_stale = 1'b0;
  int gap_percent = 0;
  bit input_open = 1'b0;
  bit dropping = 1'b0;
  int padding_check = 0;
  int ready_lag = 0;
  int interrupted_tag = -1;
  int stale_beats = 0;

  // output stream
  int sink_index = 0;
  int ready_percent = 100;
  longint ready_hold_until = 0;
  bit held = 1'b0;
  logic [31:0] held_data = '0;
  logic [8:0] held_user = '0;
  logic held_last = 1'b0;
  int users_out = 0;

  // core reset tracking
  bit core_episode = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_judging = 1'b0;
  bit core_quiet = 1'b0;
  int core_resets = 0;

  // APB reset tracking
  bit apb_episode = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_judging = 1'b0;
  bit apb_quiet = 1'b0;
  int apb_completions = 0;

  //--------------------------------------------------------------------------
  // utilities

  function automatic void note(string message);
    bench_log::note(message);
  endfunction

  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  function automatic string outcome_name(int outcome);
    return apb_master::outcome_name(outcome);
  endfunction

  function automatic int draw(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % range);
  endfunction

  function automatic user_record add_user(int length, string name, int tag, bit last, int plan = NORMAL, int count = 0);
    user_record record;
    record = new(users.size(), length, name, tag, last, plan, count);
    users.push_back(record);
    return record;
  endfunction

  function automatic void send_user(user_record record);
    send_queue.push_back(record);
    expect_queue.push_back(record);
  endfunction

  function automatic void queue_user(user_record record);
    push_queue.push_back(record);
    send_user(record);
  endfunction

  function automatic user_record user(int length, string name, int tag, bit last, int plan = NORMAL, int count = 0);
    user_record record;
    record = add_user(length, name, tag, last, plan, count);
    queue_user(record);
    return record;
  endfunction

  //--------------------------------------------------------------------------
  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) period_ns = 0.9042;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at 10 ns from its own phase, asynchronous to clk
  initial begin
    #2.71;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #(RUN_LIMIT_NS);
    bench_log::abort("run time limit reached");
  end

  //--------------------------------------------------------------------------
  // core clock domain

  // The synchronizer stops the ports from the fourth clk edge after rst_n falls
  // and releases them after the fourth edge with rst_n high, so samples 4 to
  // K + 4 of a reset seen low on K edges must show no handshake.
  function automatic bit track_core_reset();
    int index;
    bit stop;
    stop = 1'b0;
    if (!rst_n) begin
      if (!core_episode) begin
        core_episode = 1'b1;
        core_low_edges = 0;
      end
      core_high_edges = 0;
      core_low_edges++;
    end else if (core_episode) begin
      core_high_edges++;
    end
    core_quiet = 1'b0;
    if (core_episode) begin
      index = core_low_edges + core_high_edges;
      if (index > core_low_edges + 4) core_episode = 1'b0;
      else begin
        core_quiet = index >= 4;
        stop = index == 4;
      end
    end
    return stop;
  endfunction

  // Every user in the block is lost. The beats of a user cut by the reset are
  // still sent, and the block must drop them.
  function automatic void core_stopped();
    core_resets++;
    expect_queue.delete();
    push_queue.delete();
    send_queue.delete();
    sink_index = 0;
    held = 1'b0;
    descriptors_queued = 0;
    input_open = 1'b0;
    dropping = 1'b0;
    padding_check = 0;
    ready_lag = 0;
    stale_beats = 0;
    if (source != null) begin
      source_stale = 1'b1;
      interrupted_tag = source.tag;
      stale_beats = source.beats() - source_beat;
    end
    expected_error = '0;
    expected_early = 0;
    expected_late = 0;
    expected_mismatch = 0;
    expected_dropped = 0;
  endfunction

  function automatic void check_quiet_ports();
    if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low while the core is in reset");
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low while the core is in reset");
    held = 1'b0;
    padding_check = 0;
    ready_lag = 0;
  endfunction

  // TREADY comes from a register behind a two-beat input buffer, so it may stay
  // high for two cycles after the last beat that the block can use.
  function automatic void check_input_ready();
    if (ready_lag > 0) ready_lag--;
    if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
    else if (s_axis_tready && ready_lag == 0) begin
      if (descriptors_queued + pushes_in_flight == 0 && !input_open && !dropping) begin
        fail("s_axis_tready is high with no descriptor queued and no user open");
      end
    end

    // check the fall after an early TLAST
    if (padding_check > 0) begin
      if (s_axis_tready !== 1'b1) padding_check = 0;
      else padding_check--;
      if (padding_check == 0 && s_axis_tready === 1'b1) fail("s_axis_tready did not fall within two cycles of an early TLAST");
    end
  endfunction

  function automatic void accept_beat();
    int index;
    index = source_beat;
    last_progress = cycle;
    ready_lag = 3;
    if (dropping && !(source.late() && index >= source.length)) dropping = 1'b0;

    if (source_stale) begin
      expected_dropped++;
      expected_error[ERROR_RESYNC] = 1'b1;
    end else begin
      source.beats_taken++;
      if (index == 0) begin
        source.started = 1'b1;
        if (descriptors_queued > 0) descriptors_queued--;
        input_open = 1'b1;
      end
      if (source.mismatched(index)) begin
        expected_mismatch++;
        expected_error[ERROR_MISMATCH] = 1'b1;
      end
      if (index >= source.length) begin
        expected_dropped++;
        expected_error[ERROR_LATE] = 1'b1;
        if (index == source.length) expected_late++;
      end
      if (source.completes(index)) begin
        source.input_done = 1'b1;
        source.tlast_cycle = cycle;
        input_open = 1'b0;
        if (source.plan == EARLY) begin
          expected_early++;
          expected_error[ERROR_EARLY] = 1'b1;
          padding_check = 3;
        end
        if (source.late()) dropping = 1'b1;
      end
      if (source.plan == LATE_TLAST && index == source.beats() - 1) dropping = 1'b0;
    end

    source_beat++;
    if (source_beat == source.beats()) begin
      source = null;
      source_stale = 1'b0;
    end
  endfunction

  function automatic void check_output();
    user_record head;
    logic [31:0] expected_data;
    logic [8:0] expected_user;
    logic expected_last;

    if ($isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid is unknown");
      return;
    end
    if (held) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last) begin
        fail($sformatf("output beat changed while stalled: data %h tuser %h tlast %b became data %h tuser %h tlast %b",
                       held_data, held_user, held_last, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
    end
    held = 1'b0;
    if (m_axis_tvalid !== 1'b1) return;

    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat with no head pending: data %h tuser %h tlast %b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    head = expect_queue[0];
    if (head.first_offer_cycle == 0) head.first_offer_cycle = cycle;
    if (!head.input_done && !head.early_output) begin
      head.early_output = 1'b1;
      fail($sformatf("%s is output before its input has ended", head.label()));
    end
    if (m_axis_tready !== 1'b1) begin
      held = 1'b1;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
      return;
    end

    // compare the beat taken on this edge
    last_progress = cycle;
    expected_data = head.expected_data(sink_index);
    expected_user = head.expected_user();
    expected_last = sink_index == head.length - 1;
    if (m_axis_tdata !== expected_data || m_axis_tuser !== expected_user || m_axis_tlast !== expected_last) begin
      head.wrong++;
      if (head.wrong <= SHOWN_SAMPLES) begin
        fail($sformatf("%s sample %0d: expected data %h tuser %h tlast %b, seen data %h tuser %h tlast %b",
                       head.label(), sink_index, expected_data, expected_user, expected_last,
                       m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
    end
    if (sink_index == 0) head.first_output_cycle = cycle;
    sink_index++;
    if (sink_index == head.length) begin
      if (head.wrong > SHOWN_SAMPLES) fail($sformatf("%s: %0d of %0d samples wrong", head.label(), head.wrong, head.length));
      void'(expect_queue.pop_front());
      sink_index = 0;
      users_out++;
    end
  endfunction

  function automatic void check_progress();
    bit pending;
    pending = expect_queue.size() > 0 || send_queue.size() > 0 || source != null;
    if (master != null && master.completions != apb_completions) begin
      apb_completions = master.completions;
      last_progress = cycle;
    end
    if (!pending) last_progress = cycle;
    else if (cycle - last_progress > PROGRESS_CYCLES) begin
      bench_log::abort($sformatf("no transfer for %0d cycles: %0d users to send, %0d awaiting output (head %s, sample %0d)",
                                 PROGRESS_CYCLES, send_queue.size() + (source != null ? 1 : 0), expect_queue.size(),
                                 expect_queue.size() > 0 ? expect_queue[0].label() : "none", sink_index));
    end
  endfunction

  // A user's beats are offered once its descriptor push has ended OKAY.
  function automatic bit next_source();
    if (source != null) return 1'b1;
    if (send_queue.size() == 0) return 1'b0;
    if (!send_queue[0].early_data && send_queue[0].push_state != PUSH_OKAY) return 1'b0;
    source = send_queue.pop_front();
    source_beat = 0;
    source_stale = 1'b0;
    return 1'b1;
  endfunction

  function automatic bit ready_draw();
    if (cycle < ready_hold_until) return 1'b0;
    if (ready_percent >= 100) return 1'b1;
    return draw(100) < ready_percent;
  endfunction

  always @(posedge clk) begin : core_domain
    bit accepted;
    bit stop;
    cycle = cycle + 1;
    last_clk_edge = $realtime;
    stop = track_core_reset();
    accepted = 1'b0;
    if (core_judging) begin
      if (core_quiet) check_quiet_ports();
      else begin
        check_input_ready();
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
          if (source == null) bench_log::abort("input beat taken with no user offered");
          accept_beat();
          accepted = 1'b1;
        end
        check_output();
      end
    end
    if (stop) begin
      core_judging = 1'b1;
      core_stopped();
    end
    check_progress();

    // offer the next input beat
    if (!s_axis_tvalid || accepted) begin
      if (next_source() && (gap_percent == 0 || draw(100) >= gap_percent)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= source.beat_data(source_beat);
        s_axis_tuser <= source.beat_tag(source_beat);
        s_axis_tlast <= source.beat_last(source_beat);
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    m_axis_tready <= ready_draw();
  end

  //--------------------------------------------------------------------------
  // APB clock domain

  function automatic void track_apb_reset();
    int index;
    if (!presetn) begin
      if (!apb_episode) begin
        apb_episode = 1'b1;
        apb_low_edges = 0;
      end
      apb_high_edges = 0;
      apb_low_edges++;
    end else if (apb_episode) begin
      apb_high_edges++;
    end
    apb_quiet = 1'b0;
    if (apb_episode) begin
      index = apb_low_edges + apb_high_edges;
      if (index > apb_low_edges + 4) apb_episode = 1'b0;
      else apb_quiet = index >= 4;
      if (index == 4) apb_judging = 1'b1;
    end
  endfunction

  always @(posedge pclk) begin : apb_domain
    track_apb_reset();
    apb.usable <= apb_judging && !apb_episode && presetn;
    if (apb_judging && apb_quiet && apb.pready !== 1'b0) fail("apb_pready is not low while the APB side is in reset");
  end

  task automatic push_descriptor(input user_record record, output int outcome, input bit immediate = 1'b0);
    logic [31:0] unused;
    record.push_state = user_record::PUSH_FLIGHT;
    pushes_in_flight++;
    master.access(1'b1, REG_DESCRIPTOR, record.descriptor(), unused, outcome, immediate);
    pushes_in_flight--;
    if (outcome == OKAY) begin
      record.push_state = PUSH_OKAY;
      descriptors_queued++;
    end else begin
      record.push_state = user_record::PUSH_REFUSED;
    end
  endtask

  // Host: pushes descriptors ahead of their data, never into a full queue.
  // Counting a descriptor as taken at its user's first beat can run ahead of
  // the block, so the last free entry is only used after STATUS shows it.
  initial begin : host
    user_record record;
    int outcome;
    logic [31:0] status;
    forever begin
      @(posedge pclk);
      if (!host_hold && push_queue.size() > 0 && descriptors_queued + pushes_in_flight < QUEUE_DEPTH) begin
        if (descriptors_queued + pushes_in_flight == QUEUE_DEPTH - 1) begin
          master.read(REG_STATUS, status);
          if (int'(status[4:0]) + pushes_in_flight >= QUEUE_DEPTH || host_hold || push_queue.size() == 0) continue;
        end
        record = push_queue.pop_front();
        push_descriptor(record, outcome);
        if (outcome != OKAY) fail($sformatf("descriptor push of %s ended with %s", record.label(), outcome_name(outcome)));
      end
    end
  end

  //--------------------------------------------------------------------------
  // sequencing tasks

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Move off the clk edges, so that a reset edge never meets a clock edge.
  task automatic clear_of_clk_edge();
    realtime since;
    since = $realtime - last_clk_edge;
    if (since < 0.1 * period_ns || since > 0.9 * period_ns) #(0.25 * period_ns);
  endtask

  task automatic at_random_clk_point();
    @(posedge clk);
    #(period_ns * (0.15 + 0.7 * draw(1000) / 1000.0));
  endtask

  task automatic at_random_pclk_point();
    @(posedge pclk);
    #(1.5 + 7.0 * draw(1000) / 1000.0);
  endtask

  task automatic wait_outputs(string what);
    while (push_queue.size() > 0 || send_queue.size() > 0 || source != null || expect_queue.size() > 0) @(posedge clk);
    note($sformatf("%s: output checked, %0d users so far", what, users_out));
  endtask

  task automatic wait_started(user_record record);
    while (!record.started) @(posedge clk);
  endtask

  task automatic wait_input(user_record record);
    while (!record.input_done) @(posedge clk);
  endtask

  task automatic wait_core_usable();
    while (!rst_n || core_episode) @(posedge clk);
  endtask

  task automatic wait_apb_usable();
    @(posedge pclk);
    while (apb.usable !== 1'b1) @(posedge pclk);
  endtask

  task automatic check_status_idle(string when);
    master.check(REG_STATUS, 32'h0, STATUS_IDLE_MASK, {when, ": STATUS of an idle block"});
  endtask

  task automatic check_error_state(string when);
    master.check(REG_ERROR, expected_error, 32'h0000_007F, {when, ": ERROR"});
    master.check(REG_EARLY, 32'(expected_early), 32'h0000_FFFF, {when, ": EARLY"});
    master.check(REG_LATE, 32'(expected_late), 32'h0000_FFFF, {when, ": LATE"});
    master.check(REG_MISMATCH, 32'(expected_mismatch), 32'h0000_FFFF, {when, ": MISMATCH"});
    master.check(REG_DROPPED, 32'(expected_dropped), 32'h0000_FFFF, {when, ": DROPPED"});
  endtask

  task automatic push_invalid(int a, int b, int c);
    master.refused(1'b1, REG_DESCRIPTOR, user_record::fields(5, a, b, c, 1'b1), $sformatf("push of a=%0d b=%0d c=%0d", a, b, c));
    expected_error[ERROR_LENGTH] = 1'b1;
  endtask

  // Poll STATUS until the kernel runs the given number of users. Give up once
  // the user after them has produced output.
  task automatic find_kernel(input int kernel_users, input user_record after, output logic [31:0] value);
    for (int poll = 0; poll < 2000; poll++) begin
      master.read(REG_STATUS, value);
      if ((value & STATUS_KERNEL_BUSY) != 0 && value[20:16] == 5'(kernel_users)) return;
      if (after.first_output_cycle != 0) break;
    end
    fail($sformatf("STATUS never showed the kernel busy with %0d users", kernel_users));
  endtask

  //--------------------------------------------------------------------------
  // boot

  task automatic load_twiddles();
    for (int bank = 0; bank < 2; bank++) begin
      if (!case_files::load_twiddles(bank)) bench_log::abort(case_files::problem);
      master.write(REG_TW_ADDR, 32'(bank) << 8);
      for (int word = 0; word < TWIDDLE_WORDS; word++) begin
        master.write(REG_TW_LOW, case_files::twiddle[bank][word][31:0]);
        master.write(REG_TW_HIGH, case_files::twiddle[bank][word][63:32]);
      end
      master.check(REG_TW_ADDR, (32'(bank) << 8) | 32'(TWIDDLE_WORDS), 32'h0000_01FF, "TW_ADDR after a twiddle bank");
    end
  endtask

  // Write the words in which the large images differ from the boot images,
  // each run of them from one TW_ADDR write.
  task automatic write_twiddle_changes(bit large_entries);
    logic [63:0] value;
    int changed;
    bit follows;
    changed = 0;
    for (int bank = 0; bank < 2; bank++) begin
      if (!case_files::load_large_twiddles(bank)) bench_log::abort(case_files::problem);
      follows = 1'b0;
      for (int word = 0; word < 256; word++) begin
        if (case_files::large_twiddle[bank][word] === case_files::twiddle[bank][word]) begin
          follows = 1'b0;
          continue;
        end
        value = large_entries ? case_files::large_twiddle[bank][word] : case_files::twiddle[bank][word];
        if (!follows) master.write(REG_TW_ADDR, (32'(bank) << 8) | 32'(word));
        master.write(REG_TW_LOW, value[31:0]);
        master.write(REG_TW_HIGH, value[63:32]);
        follows = 1'b1;
        changed++;
      end
    end
    if (changed == 0) bench_log::abort("the large twiddle images equal the boot images");
    if (large_entries) note($sformatf("%0d twiddle words set to large entries", changed));
    else note($sformatf("%0d twiddle words restored", changed));
  endtask

  task automatic boot();
    // release the resets at arbitrary points of their clocks
    #(20.0 + draw(1000) / 100.0);
    at_random_pclk_point();
    presetn = 1'b1;
    #(draw(1000) / 50.0);
    at_random_clk_point();
    rst_n = 1'b1;
    wait_core_usable();
    wait_apb_usable();

    master.check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_status_idle("after reset");
    check_error_state("after reset");
    master.check(REG_TW_ADDR, 32'h0, 32'h0000_01FF, "TW_ADDR after reset");
    load_twiddles();
    note($sformatf("twiddle banks loaded, PREADY after %0d to %0d pclk cycles of access phase", master.wait_min, master.wait_max));
  endtask

  //--------------------------------------------------------------------------
  // runs

  // Spread of lengths, with P2 = 4, 8 and 1,024, P3 = 729 and P5 = 125.
  task automatic run_lengths();
    user_record first;
    int tag;
    int short_lengths [11] = '{24, 36, 48, 60, 72, 96, 120, 144, 180, 240, 288};

    // a beat offered with an empty queue must wait
    host_hold = 1'b1;
    first = add_user(12, "random", 1, 1'b1);
    first.early_data = 1'b1;
    queue_user(first);
    clk_cycles(300);
    if (first.started) fail("a beat was taken while the descriptor queue was empty");
    host_hold = 1'b0;

    // sixteen short users in one symbol
    tag = 2;
    foreach (short_lengths[i]) begin
      void'(user(short_lengths[i], "random", tag, 1'b0));
      tag = (tag + 1) % 16;
    end
    void'(user(12, "impulse", 13, 1'b0));
    void'(user(12, "quarter", 14, 1'b0));
    void'(user(12, "qpsk", 15, 1'b0));
    void'(user(60, "quarter", 0, 1'b0));
    void'(user(60, "qpsk", 1, 1'b1));

    // long users, one symbol each, then four in one symbol
    void'(user(3240, "random", 3, 1'b1));
    void'(user(3072, "random", 4, 1'b1));
    void'(user(2916, "random", 5, 1'b1));
    void'(user(1500, "random", 6, 1'b0));
    void'(user(1536, "random", 7, 1'b0));
    void'(user(324, "quarter", 8, 1'b0));
    void'(user(324, "qpsk", 9, 1'b1));
    void'(user(2304, "random", 10, 1'b1));
    void'(user(2880, "random", 11, 1'b1));
    void'(user(2160, "random", 12, 1'b0));
    void'(user(720, "random", 13, 1'b1));
    void'(user(3240, "qpsk", 14, 1'b1));
    wait_outputs("lengths");
  endtask

  // The fill pointer of a set runs on from symbol to symbol, so the third
  // symbol of sixteen users in a set wraps past sample address 4,095.
  task automatic queue_sixteen(int tag_offset);
    int lengths [14] = '{12, 24, 36, 48, 60, 72, 96, 120, 144, 180, 240, 288, 324, 360};
    foreach (lengths[i]) void'(user(lengths[i], "random", (i + tag_offset) % 16, 1'b0));
    void'(user(12, "quarter", (14 + tag_offset) % 16, 1'b0));
    void'(user(60, "qpsk", (15 + tag_offset) % 16, 1'b1));
  endtask

  task automatic queue_nine(int tag_offset);
    int lengths [9] = '{360, 324, 288, 240, 180, 144, 120, 96, 72};
    foreach (lengths[i]) void'(user(lengths[i], "random", (i + tag_offset) % 16, i == 8));
  endtask

  task automatic run_multiuser();
    logic [31:0] value;
    logic first_set;
    int mark;

    queue_sixteen(0);
    mark = users.size();
    queue_nine(3);
    find_kernel(16, users[mark], value);
    first_set = value[11];
    note($sformatf("kernel busy with 16 users in set %0d", first_set));
    mark = users.size();
    queue_sixteen(5);
    find_kernel(9, users[mark], value);
    if (value[11] === first_set) fail("the kernel set did not change between two symbols");
    note($sformatf("kernel busy with 9 users in set %0d", value[11]));
    queue_nine(11);
    queue_sixteen(9);
    queue_nine(0);
    wait_outputs("multi-user symbols");
  endtask

  task automatic run_backpressure();
    user_record first;
    user_record wrap;

    // random gaps on both streams
    gap_percent = 30;
    ready_percent = 50;
    void'(user(576, "random", 1, 1'b0));
    void'(user(720, "random", 2, 1'b0));
    void'(user(960, "random", 3, 1'b0));
    void'(user(1200, "random", 4, 1'b1));
    void'(user(1080, "qpsk", 5, 1'b0));
    void'(user(1080, "quarter", 6, 1'b0));
    void'(user(360, "random", 7, 1'b0));
    void'(user(1080, "random", 8, 1'b1));
    wait_outputs("random gaps");

    // The third user fills the set that still holds the first, whose output
    // is held back. The drained pointer stays at the first user until all of
    // it has been read, so the fill may take only the 856 free samples behind
    // it, and a few beats on their way to the banks.
    gap_percent = 0;
    ready_percent = 100;
    ready_hold_until = cycle + 1000000;
    first = user(3240, "random", 9, 1'b1);
    void'(user(12, "random", 10, 1'b1));
    wrap = user(2916, "random", 11, 1'b1);
    while (first.first_offer_cycle == 0) @(posedge clk);
    clk_cycles(3000);
    note($sformatf("output held for 3,000 cycles after it was offered, %0d beats of the wrapping user taken", wrap.beats_taken));
    if (wrap.beats_taken > 4096 - 3240 + 8) fail($sformatf("%0d beats taken into a set whose drain holds 3,240 unread samples", wrap.beats_taken));
    if (first.first_output_cycle != 0) fail("output was taken while TREADY was held low");
    ready_hold_until = 0;
    ready_percent = 40;
    wait_outputs("long output stall");
  endtask

  task automatic run_errors();
    user_record record;
    user_record queued [16];
    int outcome;
    logic [31:0] value;
    string names [4] = '{"random", "quarter", "qpsk", "impulse"};

    // registers and addresses
    master.check(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID read with paddr[1:0] = 3");
    master.refused(1'b0, 12'h02C, 32'h0, "read of 0x02C");
    master.refused(1'b1, 12'h030, 32'hFFFF_FFFF, "write of 0x030");
    master.refused(1'b0, 12'hFFC, 32'h0, "read of 0xFFC");
    master.check(REG_DESCRIPTOR, 32'h0, 32'hFFFF_FFFF, "DESCRIPTOR read");
    master.check(REG_TW_HIGH, 32'h0, 32'hFFFF_FFFF, "TW_HIGH read");
    master.write(REG_TW_LOW, 32'hC3A5_5A3C);
    master.check(REG_TW_LOW, 32'hC3A5_5A3C, 32'hFFFF_FFFF, "TW_LOW");
    master.write(REG_TW_ADDR, 32'h1A5);
    master.check(REG_TW_ADDR, 32'h1A5, 32'h0000_01FF, "TW_ADDR");
    check_status_idle("after the register checks");
    check_error_state("after the register checks");

    // unsupported lengths
    push_invalid(9, 0, 0);
    push_invalid(0, 6, 0);
    push_invalid(8, 1, 0);
    push_invalid(2, 0, 3);
    push_invalid(0, 5, 1);
    push_invalid(15, 7, 3);
    master.check(REG_STATUS, 32'h0, STATUS_QUEUE, "queue after refused pushes");
    check_error_state("after unsupported lengths");
    master.write(REG_ERROR, 32'(1) << ERROR_LENGTH);
    expected_error[ERROR_LENGTH] = 1'b0;
    check_error_state("after clearing ERROR bit 5");
    note("unsupported lengths refused");

    // a full queue refuses the seventeenth push
    host_hold = 1'b1;
    foreach (queued[i]) begin
      queued[i] = add_user(12, names[i % 4], i, i == 15);
      push_descriptor(queued[i], outcome);
      if (outcome != OKAY) fail($sformatf("push %0d into the queue ended with %s", i, outcome_name(outcome)));
    end
    master.check(REG_STATUS, 32'd16, STATUS_QUEUE, "queue with sixteen descriptors");
    record = add_user(24, "random", 3, 1'b1);
    push_descriptor(record, outcome);
    if (outcome != SLVERR) fail($sformatf("push into a full queue ended with %s", outcome_name(outcome)));
    expected_error[ERROR_FULL] = 1'b1;
    master.check(REG_STATUS, 32'd16, STATUS_QUEUE, "queue after a refused push");
    foreach (queued[i]) send_user(queued[i]);
    host_hold = 1'b0;
    wait_outputs("full queue");

    // early TLAST, padded with zeros
    void'(user(12, "padded_5", 3, 1'b1, EARLY, 5));
    void'(user(60, "random", 4, 1'b1));
    void'(user(1080, "padded_1000", 5, 1'b0, EARLY, 1000));
    void'(user(12, "random", 6, 1'b1));

    // TLAST on the first beat, the user then being that sample and zeros
    void'(user(12, "single_7fff8000", 7, 1'b1, EARLY, 1));
    void'(user(2160, "single_c0de1234", 8, 1'b0, EARLY, 1));
    void'(user(36, "random", 9, 1'b1));
    wait_outputs("early TLAST");
    check_error_state("after early TLAST");

    // late TLAST, ended by TLAST and by a tag change
    void'(user(60, "random", 7, 1'b1, LATE_TLAST, 7));
    void'(user(24, "random", 8, 1'b1));
    void'(user(72, "random", 9, 1'b0, LATE_TAG, 5));
    void'(user(96, "random", 10, 1'b0));
    void'(user(36, "random", 11, 1'b1));
    wait_outputs("late TLAST");
    check_error_state("after late TLAST");

    // beats with another tag are data of the open user
    void'(user(120, "random", 12, 1'b0, MISMATCH, 10));
    void'(user(48, "random", 13, 1'b1));
    wait_outputs("tag mismatch");
    check_error_state("after tag mismatches");

    // a twiddle write is refused while a transform runs
    record = user(3240, "random", 14, 1'b1);
    wait_input(record);
    for (int poll = 0; poll < 200; poll++) begin
      master.read(REG_STATUS, value);
      if ((value & STATUS_KERNEL_BUSY) != 0) break;
    end
    if ((value & STATUS_KERNEL_BUSY) == 0) fail("STATUS never showed the kernel busy");
    master.write(REG_TW_ADDR, 32'd101);
    master.write(REG_TW_LOW, 32'h8000_7FFF);
    master.refused(1'b1, REG_TW_HIGH, 32'h7FFF_8000, "TW_HIGH write during a transform");
    expected_error[ERROR_TWIDDLE] = 1'b1;
    master.check(REG_TW_ADDR, 32'd101, 32'h0000_01FF, "TW_ADDR after a refused twiddle write");
    if (record.first_output_cycle != 0) fail("the transform ended before the refused twiddle write was checked");

    // the refused word holds W_729 entry 18, which N = 324 and 3,240 use
    void'(user(324, "random", 15, 1'b0));
    void'(user(60, "random", 0, 1'b1));
    wait_outputs("refused twiddle write");
    check_error_state("after a refused twiddle write");
    check_status_idle("after the error cases");

    // clear ERROR one bit at a time, and the counters by writes
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      master.write(REG_ERROR, 32'(1) << bit_index);
      expected_error[bit_index] = 1'b0;
      master.check(REG_ERROR, expected_error, 32'h0000_007F, $sformatf("ERROR after writing 1 to bit %0d", bit_index));
    end
    master.write(REG_EARLY, 32'h0000_1234);
    master.write(REG_LATE, 32'hFFFF_FFFF);
    master.write(REG_MISMATCH, 32'h0);
    master.write(REG_DROPPED, 32'h0000_0001);
    expected_early = 0;
    expected_late = 0;
    expected_mismatch = 0;
    expected_dropped = 0;
    check_error_state("after clearing the counters");

    // entries of more than unit magnitude saturate the rotators both ways
    write_twiddle_changes(1'b1);
    void'(user(1500, "large_twiddles", 1, 1'b1));
    wait_outputs("large twiddle entries");
    write_twiddle_changes(1'b0);
    void'(user(1500, "random", 2, 1'b1));
    wait_outputs("twiddle tables restored");
  endtask

  task automatic run_core_reset();
    user_record record;
    int outcome;
    int tag;
    int dropped;
    logic [31:0] value;
    realtime rise_time;

    // state that the reset must clear
    master.write(REG_TW_ADDR, 32'h0FE);
    push_invalid(9, 0, 0);

    // traffic that keeps the fill, the kernel and the drain busy
    ready_percent = 70;
    void'(user(2880, "random", 1, 1'b1, MISMATCH, 100));
    void'(user(2304, "random", 2, 1'b0));
    void'(user(720, "random", 3, 1'b1));
    void'(user(1200, "random", 4, 1'b0));
    void'(user(1080, "qpsk", 5, 1'b0));
    void'(user(1080, "random", 6, 1'b1));
    void'(user(2160, "random", 7, 1'b0));
    void'(user(960, "random", 8, 1'b1));
    for (int poll = 0; poll < 1000; poll++) begin
      master.read(REG_STATUS, value);
      if ((value & STATUS_ALL_BUSY) == STATUS_ALL_BUSY && source != null && source_beat > 0) break;
    end
    if ((value & STATUS_ALL_BUSY) != STATUS_ALL_BUSY) fail($sformatf("STATUS never showed fill, kernel and drain busy together (0x%08h)", value));
    note($sformatf("core reset with STATUS 0x%08h, %0d users out, input at beat %0d of %s",
                   value, users_out, source_beat, source != null ? source.label() : "none"));

    // reset; accesses that start during it end at once with PSLVERR
    at_random_clk_point();
    rst_n = 1'b0;
    rise_time = 0.0;
    fork
      begin
        #(150.0 + draw(1000) / 100.0);
        clear_of_clk_edge();
        rst_n = 1'b1;
        rise_time = $realtime;
      end
      begin
        #45.0;
        master.refused(1'b0, REG_STATUS, 32'h0, "STATUS read during a core reset");
        if (rise_time != 0.0) fail("the STATUS read during a core reset waited for its end");
        record = add_user(60, "random", 9, 1'b1);
        push_descriptor(record, outcome);
        if (outcome != SLVERR) fail($sformatf("a push during a core reset ended with %s", outcome_name(outcome)));
        if (rise_time != 0.0) fail("the push during a core reset waited for its end");
      end
    join
    note($sformatf("core reset released, %0d beats under tag %0d to drop", stale_beats, interrupted_tag));

    // a read in the first pclk cycle after the synchronized release
    repeat (3) @(posedge clk);
    @(posedge pclk);
    master.access(1'b0, REG_STATUS, 32'h0, value, outcome, 1'b1);
    for (int retry = 0; outcome != OKAY && retry < 10; retry++) master.access(1'b0, REG_STATUS, 32'h0, value, outcome);
    if (outcome != OKAY) fail("STATUS still refused after the core reset");
    if ((value & STATUS_IDLE_MASK) != 0) fail($sformatf("STATUS after a core reset reads 0x%08h", value));
    check_error_state("after a core reset");
    master.check(REG_TW_ADDR, 32'h0, 32'h0000_01FF, "TW_ADDR after a core reset");
    clk_cycles(200);

    // new users under other tags, after the dropped rest of the cut user
    dropped = stale_beats;
    tag = (interrupted_tag + 1) % 16;
    void'(user(1080, "random", tag, 1'b0));
    void'(user(360, "random", (tag + 1) % 16, 1'b1));
    void'(user(3240, "random", (tag + 2) % 16, 1'b1));
    wait_outputs("after a core reset");
    if (expected_dropped != dropped) fail($sformatf("%0d beats of the cut user were taken, %0d were left", expected_dropped, dropped));
    check_error_state("after resynchronization");
  endtask

  task automatic run_apb_reset();
    user_record record;
    user_record mark;
    user_record extra;
    int outcome;
    int queued;
    logic [31:0] value;

    // core state that an APB reset must leave alone
    master.write(REG_TW_ADDR, 32'h033);
    push_invalid(0, 6, 0);

    gap_percent = 10;
    ready_percent = 80;
    void'(user(1080, "random", 1, 1'b0));
    void'(user(1080, "qpsk", 2, 1'b0));
    void'(user(360, "random", 3, 1'b1));
    mark = user(2700, "random", 4, 1'b1);
    void'(user(1200, "random", 5, 1'b0));
    void'(user(960, "random", 6, 1'b1));
    void'(user(3240, "random", 7, 1'b1));
    while (push_queue.size() > 0 || pushes_in_flight > 0) @(posedge pclk);
    wait_started(mark);
    clk_cycles(500);

    // APB reset in the middle of a STATUS read
    extra = add_user(720, "random", 8, 1'b1);
    fork
      begin
        master.access(1'b0, REG_STATUS, 32'h0, value, outcome);
        note($sformatf("STATUS read cut by the APB reset ended with %s", outcome_name(outcome)));
      end
      begin
        while (apb.psel !== 1'b1) @(posedge pclk);
        #12.3;
        presetn = 1'b0;
        note("APB reset");
        #(45.0 + draw(1000) / 100.0);
        at_random_pclk_point();
        presetn = 1'b1;

        // a push in the first cycle after the synchronized release
        repeat (3) @(posedge pclk);
        push_descriptor(extra, outcome, 1'b1);
        if (outcome != OKAY) fail($sformatf("push right after an APB reset ended with %s", outcome_name(outcome)));
        send_user(extra);
      end
    join
    wait_outputs("across an APB reset");
    master.check(REG_TW_ADDR, 32'h033, 32'h0000_01FF, "TW_ADDR after an APB reset");
    check_error_state("after an APB reset");

    // APB reset in the middle of a descriptor push: done once or not at all
    record = add_user(60, "random", 9, 1'b1);
    fork
      push_descriptor(record, outcome);
      begin
        while (apb.psel !== 1'b1) @(posedge pclk);
        #14.1;
        presetn = 1'b0;
        #38.7;
        presetn = 1'b1;
      end
    join
    wait_apb_usable();
    master.read(REG_STATUS, value);
    queued = value[4:0];
    note($sformatf("push cut by an APB reset ended with %s, %0d descriptors queued", outcome_name(outcome), queued));
    if (queued > 1) fail($sformatf("a push cut by an APB reset left %0d descriptors", queued));
    if (outcome == OKAY && queued != 1) fail("a push that ended OKAY left no descriptor");
    descriptors_queued = queued;
    if (queued == 0) begin
      push_descriptor(record, outcome);
      if (outcome != OKAY) fail($sformatf("push after an APB reset ended with %s", outcome_name(outcome)));
    end
    record.push_state = PUSH_OKAY;
    send_user(record);
    wait_outputs("after a cut push");
  endtask

  // Sweep a core reset of 1 to 40 cycles across a descriptor push. A push that
  // ends OKAY leaves exactly one descriptor unless it ended before rst_n fell,
  // and a refused push leaves none, so its retry leaves exactly one. A push
  // that the core took just before the reset but answered after its start may
  // be lost with the queue.
  task automatic run_reset_sweep();
    user_record record;
    int outcome;
    int first_outcome;
    int queued;
    int reset_cycles;
    int served_after;
    int refused;
    int ended_before;
    int across;
    real offset;
    realtime fall_time;
    realtime push_start;
    realtime push_end;
    logic [31:0] value;
    string names [4] = '{"random", "quarter", "qpsk", "impulse"};

    served_after = 0;
    refused = 0;
    ended_before = 0;
    across = 0;
    for (int i = 0; i < 40; i++) begin
      reset_cycles = i + 1;
      offset = -30.0 + ((i * 37) % 101) + 0.37;
      record = add_user(12, names[i % 4], i % 16, 1'b1);
      fall_time = 0.0;
      push_start = 0.0;
      push_end = 0.0;
      @(posedge pclk);
      fork
        begin
          repeat (4) @(posedge pclk);
          push_descriptor(record, first_outcome, 1'b1);
          push_start = master.start_time;
          push_end = master.end_time;
        end
        begin
          #(40.0 + offset);
          clear_of_clk_edge();
          rst_n = 1'b0;
          fall_time = $realtime;
          #(reset_cycles * period_ns);
          clear_of_clk_edge();
          rst_n = 1'b1;
        end
      join
      wait_core_usable();
      repeat (4) @(posedge pclk);

      // retry a refused push, as the host would
      outcome = first_outcome;
      for (int retry = 0; outcome == SLVERR && retry < 5; retry++) push_descriptor(record, outcome);
      if (outcome != OKAY) fail($sformatf("sweep %0d: push still refused after the reset", i));
      master.read(REG_STATUS, value);
      queued = value[4:0];

      if (queued > 1) fail($sformatf("sweep %0d: %0d descriptors queued after one push", i, queued));
      if (first_outcome == SLVERR) begin
        refused++;
        if (queued != 1) fail($sformatf("sweep %0d: a refused push and its retry left %0d descriptors", i, queued));
      end else if (push_end < fall_time) begin
        ended_before++;
        if (queued != 0) fail($sformatf("sweep %0d: a push that ended before the reset survived it", i));
      end else if (push_start > fall_time) begin
        served_after++;
        if (queued != 1) fail($sformatf("sweep %0d: a push that started during the reset left %0d descriptors", i, queued));
      end else begin
        across++;
      end

      // a queued descriptor must still describe its user
      descriptors_queued = queued;
      if (queued == 1) begin
        send_user(record);
        wait_outputs($sformatf("sweep %0d, %0d cycles, rst_n fell %0.1f ns after the push started", i, reset_cycles, fall_time - push_start));
      end else begin
        note($sformatf("sweep %0d, %0d cycles: push ended %s, nothing queued", i, reset_cycles, outcome_name(first_outcome)));
      end
    end
    note($sformatf("reset sweep: %0d pushes refused and retried, %0d started during the reset, %0d ended before it, %0d across its start",
                   refused, served_after, ended_before, across));
    if (refused == 0 || served_after == 0) fail("the sweep reached no refused push or no push served after the reset");
  endtask

  // Shared carrier: one 2,700-point and eight 72-point users a symbol, the
  // 3,276 subcarriers of a 100 MHz carrier, sent back to back.
  task automatic run_workload();
    user_record lone;
    user_record follower;
    user_record symbol_first [4];
    logic [31:0] value;
    realtime start_time;
    longint symbols_span;
    longint lone_cycles;
    int lanes;

    master.read(REG_ID, value);
    lanes = int'(value[15:8]);
    $display("FIGURE lanes %0d", lanes);

    gap_percent = 0;
    ready_percent = 100;
    foreach (symbol_first[symbol]) begin
      symbol_first[symbol] = user(2700, "random", 0, 1'b0);
      for (int i = 1; i <= 8; i++) void'(user(72, "random", i, i == 8));
    end
    wait_started(symbol_first[0]);
    start_time = $realtime;
    wait_outputs("shared carrier");
    $display("FIGURE load_start_ns %0.1f", start_time);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    symbols_span = symbol_first[3].first_output_cycle - symbol_first[0].first_output_cycle;
    $display("FIGURE symbol_cycles %0d", symbols_span / 3);

    // Judge the sum of the three gaps, so that a mean just over the budget
    // does not pass by its rounding.
    if (symbols_span > 3 * SYMBOL_BUDGET) begin
      fail($sformatf("symbol_cycles %0d is over the real-time budget of %0d cycles per carrier-symbol (%0d cycles for three symbols)",
                     symbols_span / 3, SYMBOL_BUDGET, symbols_span));
    end

    // lone full-size user: cycles from its TLAST beat to its first output
    clk_cycles(100);
    lone = user(3240, "random", 9, 1'b1);

    // The next burst's descriptor comes ahead of its data, which is held back
    // until the lone user has left. Its results must not wait for that data.
    follower = add_user(60, "random", 10, 1'b1);
    push_queue.push_back(follower);
    wait_outputs("lone 3,240-point user");
    lone_cycles = lone.first_output_cycle - lone.tlast_cycle;
    $display("FIGURE cycles_3240 %0d", lone_cycles);

    // scale the goal with the lane count
    if (lone_cycles * lanes > longint'(LATENCY_3240_GOAL) * GOAL_LANES) begin
      fail($sformatf("cycles_3240 %0d at %0d lanes is over the goal of %0d cycles at %0d lanes",
                     lone_cycles, lanes, LATENCY_3240_GOAL, GOAL_LANES));
    end
    clk_cycles(200);
    send_user(follower);
    wait_outputs("next burst's user, sent late");
  endtask

  //--------------------------------------------------------------------------
  // run

  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) period_ns = 0.9042;
    bench_log::test_name = test_name;
    master = new(apb);
    note($sformatf("clk period %0.4f ns", period_ns));
    boot();

    if (test_name == "lengths") run_lengths();
    else if (test_name == "multi_user") run_multiuser();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "errors") run_errors();
    else if (test_name == "core_reset") run_core_reset();
    else if (test_name == "apb_reset") run_apb_reset();
    else if (test_name == "reset_sweep") run_reset_sweep();
    else if (test_name == "workload") run_workload();
    else bench_log::abort($sformatf("unknown test %s", test_name));

    // no stray output, then the registers of an idle block
    clk_cycles(500);
    check_error_state("at the end");
    check_status_idle("at the end");
    note($sformatf("%0d users checked, %0d core resets", users_out, core_resets - 1));
    monitor.finish(test_name == "workload");
    if (bench_log::errors != 0) bench_log::stop_failed();
    $display("BENCH PASS");
    $finish;
  end

endmodule
