// Drain order testbench

module tb_drain;
  import ester_dft_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // users: {set, tag, a, b, c, base, exponent}, expected beats: {tag, exponent, last, sample}
  logic [63:0] users [0:1023];
  logic [63:0] expected [0:65535];
  int user_total;
  int beat_total;

  initial begin
    $readmemh("users.hex", users);
    $readmemh("expected.hex", expected);

    // flip one expected sample to see the check fail
    if ($test$plusargs("corrupt"))
      expected[5][0] = ~expected[5][0];
  end

  // drain table of the current set
  logic                 drain_start;
  logic [4:0]           drain_user_count;
  logic [3:0]           drain_read_index;
  user_entry_t          table_entry [USERS];
  user_entry_t          drain_read_entry;
  logic                 drain_user_done;
  logic [11:0]          drain_user_length;
  logic                 drain_busy;
  logic                 drain_valid;
  logic [WORD_BITS-1:0] drain_word;
  logic [3:0]           drain_tag;
  logic                 drain_stall;
  logic                 drain_read_valid;
  logic [63:0]          drain_read_data;
  logic [3:0]           drain_read_tag;
  logic                 sample_valid;
  logic [31:0]          sample_data;
  logic [8:0]           sample_user;
  logic                 sample_last;
  logic                 sample_ready;
  logic [31:0]          m_axis_tdata;
  logic [8:0]           m_axis_tuser;
  logic                 m_axis_tlast;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready;

  assign drain_read_entry = table_entry[drain_read_index];

  drain_controller u_drain (
    .clk               (clk),
    .rst               (rst),
    .drain_start       (drain_start),
    .drain_user_count  (drain_user_count),
    .drain_read_index  (drain_read_index),
    .drain_read_entry  (drain_read_entry),
    .drain_user_done   (drain_user_done),
    .drain_user_length (drain_user_length),
    .drain_busy        (drain_busy),
    .drain_valid       (drain_valid),
    .drain_word        (drain_word),
    .drain_tag         (drain_tag),
    .drain_stall       (drain_stall),
    .drain_read_valid  (drain_read_valid),
    .drain_read_data   (drain_read_data),
    .drain_read_tag    (drain_read_tag),
    .out_valid         (sample_valid),
    .out_data          (sample_data),
    .out_user          (sample_user),
    .out_last          (sample_last),
    .out_ready         (sample_ready)
  );

  output_port u_output_port (
    .clk           (clk),
    .port_reset    (rst),
    .logic_reset   (rst),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_user   (sample_user),
    .sample_last   (sample_last),
    .sample_ready  (sample_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // idle set: word W holds samples 2W (low) and 2W + 1 (high)
  int stall_percent;
  int ready_percent;
  logic [2:0]  read_valid_pipe;
  logic [10:0] read_word_pipe [3];
  logic [3:0]  read_tag_pipe [3];

  initial begin
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
  end

  always @(posedge clk) begin
    drain_stall <= ($urandom_range(99) < stall_percent);
    m_axis_tready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst) begin
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], drain_valid & ~drain_stall};
      read_word_pipe[0] <= drain_word;
      read_word_pipe[1] <= read_word_pipe[0];
      read_word_pipe[2] <= read_word_pipe[1];
      read_tag_pipe[0] <= drain_tag;
      read_tag_pipe[1] <= read_tag_pipe[0];
      read_tag_pipe[2] <= read_tag_pipe[1];
    end
  end

  assign drain_read_valid = read_valid_pipe[2];
  assign drain_read_data = {20'd0, read_word_pipe[2], 1'b1, 20'd0, read_word_pipe[2], 1'b0};
  assign drain_read_tag = read_tag_pipe[2];

  // check every beat
  int beat;
  int errors;
  int cycles;
  int drained_samples;
  int first_beat_cycle;

  always @(posedge clk) begin
    if (!rst && m_axis_tvalid && m_axis_tready) begin
      if (beat == 0)
        first_beat_cycle <= cycles;
      if (m_axis_tdata != expected[beat][31:0] || m_axis_tuser != expected[beat][48:40] || m_axis_tlast != expected[beat][32]) begin
        if (errors < 10)
          $display("beat %0d: got data %h user %h last %b, expected %h %h %b", beat, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                   expected[beat][31:0], expected[beat][48:40], expected[beat][32]);
        errors <= errors + 1;
      end
      beat <= beat + 1;
    end
    if (!rst && drain_user_done)
      drained_samples <= drained_samples + 32'(drain_user_length);
    cycles <= cycles + 1;
  end

  // run each set in turn
  int user;
  int set_index;
  int count;
  int expected_samples;

  initial begin
    beat = 0;
    errors = 0;
    cycles = 0;
    drained_samples = 0;
    drain_start = 1'b0;
    drain_user_count = '0;
    user_total = 0;
    beat_total = 0;
    #1;
    while (users[user_total][63:56] != 8'hFF)
      user_total++;
    while (expected[beat_total][63:56] != 8'hFF)
      beat_total++;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    user = 0;
    set_index = 0;
    expected_samples = 0;
    while (user < user_total) begin
      count = 0;
      while (user + count < user_total && int'(users[user + count][63:56]) == set_index) begin
        table_entry[count].tag = users[user + count][55:52];
        table_entry[count].a = users[user + count][51:48];
        table_entry[count].b = users[user + count][46:44];
        table_entry[count].c = users[user + count][41:40];
        table_entry[count].length = users[user + count][39:28];
        table_entry[count].base = users[user + count][27:16];
        table_entry[count].headroom = '0;
        table_entry[count].exponent = users[user + count][4:0];
        expected_samples += int'(users[user + count][39:28]);
        count++;
      end
      $display("set %0d: %0d users from user %0d", set_index, count, user);
      @(negedge clk);
      drain_start = 1'b1;
      drain_user_count = 5'(count);
      @(negedge clk);
      drain_start = 1'b0;
      @(negedge clk);
      while (drain_busy)
        @(negedge clk);
      user += count;
      set_index++;
    end
    while (beat < beat_total && cycles < 200000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (drained_samples != expected_samples) begin
      $display("drained pointer moved by %0d samples, expected %0d", drained_samples, expected_samples);
      errors++;
    end
    $display("%0d beats checked, %0d errors, %0d cycles from the first beat", beat, errors, cycles - first_beat_cycle);
    $display("FIGURE drain_cycles %0d", cycles - first_beat_cycle);
    if (errors == 0 && beat == beat_total)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
