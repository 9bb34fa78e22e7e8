// Fill rules testbench

module tb_fill;
  import ester_dft_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [23:0] descriptors [0:255];
  logic [40:0] beats [0:65535];
  logic [84:0] writes [0:16383];
  logic [36:0] users [0:255];
  logic [31:0] counts [0:4];

  int valid_percent;
  int drain_percent;

  initial begin
    $readmemh("descriptors.hex", descriptors);
    $readmemh("beats.hex", beats);
    $readmemh("writes.hex", writes);
    $readmemh("users.hex", users);
    $readmemh("counts.hex", counts);

    // flip one expected bit to see the check fail
    if ($test$plusargs("corrupt"))
      writes[3][0] = ~writes[3][0];
    if (!$value$plusargs("valid=%d", valid_percent))
      valid_percent = 100;
    if (!$value$plusargs("drain=%d", drain_percent))
      drain_percent = 100;
  end

  // stream source
  logic [31:0] s_axis_tdata;
  logic [3:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  int          beat_index;
  int          next_beat;

  always @(posedge clk) begin
    if (rst) begin
      s_axis_tvalid <= 1'b0;
      beat_index <= 0;
    end else begin
      next_beat = beat_index + ((s_axis_tvalid && s_axis_tready) ? 1 : 0);
      beat_index <= next_beat;
      if (!s_axis_tvalid || s_axis_tready) begin
        s_axis_tvalid <= beats[next_beat][40] && ($urandom_range(99) < valid_percent);
        s_axis_tdata <= beats[next_beat][31:0];
        s_axis_tuser <= beats[next_beat][35:32];
        s_axis_tlast <= beats[next_beat][36];
      end
    end
  end

  // units under test
  logic                 beat_valid;
  logic [31:0]          beat_data;
  logic [3:0]           beat_tag;
  logic                 beat_last;
  logic                 beat_take;
  logic                 fill_ready;
  logic                 head_valid;
  user_entry_t          head_entry;
  logic                 fill_open;
  logic [12:0]          fill_pointer;
  logic [12:0]          fill_drained;
  logic                 user_done;
  logic [14:0]          user_headroom;
  logic                 user_open;
  logic                 fill_valid;
  logic [WORD_BITS-1:0] fill_word;
  logic [63:0]          fill_data;
  logic                 early_user;
  logic                 late_user;
  logic                 late_beat;
  logic                 mismatch_beat;
  logic                 resync_beat;

  input_port u_input_port (
    .clk           (clk),
    .port_reset    (rst),
    .logic_reset   (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .fill_ready    (fill_ready)
  );

  fill_controller u_fill (
    .clk           (clk),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .fill_ready    (fill_ready),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .can_open      (head_valid),
    .fill_open     (fill_open),
    .fill_pointer  (fill_pointer),
    .fill_drained  (fill_drained),
    .user_done     (user_done),
    .user_headroom (user_headroom),
    .user_open     (user_open),
    .fill_valid    (fill_valid),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .early_user    (early_user),
    .late_user     (late_user),
    .late_beat     (late_beat),
    .mismatch_beat (mismatch_beat),
    .resync_beat   (resync_beat)
  );

  // descriptor queue and fill pointer
  int head;

  always_comb begin
    head_valid = descriptors[head][20];
    head_entry = '0;
    head_entry.tag = descriptors[head][15:12];
    head_entry.length = descriptors[head][11:0];
  end

  always @(posedge clk) begin
    if (rst) begin
      head <= 0;
      fill_pointer <= '0;
    end else if (fill_open) begin
      head <= head + 1;
      fill_pointer <= fill_pointer + {1'b0, head_entry.length};
    end
  end

  // drain: release each filled user after a random delay
  int completed;
  int drained_users;
  int countdown;

  always @(posedge clk) begin
    if (rst) begin
      fill_drained <= '0;
      drained_users <= 0;
      countdown <= 0;
    end else if (drained_users < completed && $urandom_range(99) < drain_percent) begin
      if (countdown == 0) begin
        fill_drained <= fill_drained + {1'b0, descriptors[drained_users][11:0]};
        drained_users <= drained_users + 1;
        countdown <= $urandom_range(int'(descriptors[drained_users + 1][11:0]));
      end else begin
        countdown <= countdown - 1;
      end
    end
  end

  // checks
  int write_count;
  int errors;
  int seen [5];
  logic [12:0] distance;

  always @(posedge clk) begin
    if (rst) begin
      write_count <= 0;
      completed <= 0;
      errors <= 0;
      for (int i = 0; i < 5; i++)
        seen[i] <= 0;
    end else begin
      if (fill_valid) begin
        distance = writes[write_count][76:64] - fill_drained;
        if (!writes[write_count][80] || fill_word != writes[write_count][75:65] || fill_data != writes[write_count][63:0]) begin
          if (errors < 10)
            $display("write %0d: word %h data %h, expected word %h data %h", write_count, fill_word, fill_data,
                     writes[write_count][75:65], writes[write_count][63:0]);
          errors <= errors + 1;
        end
        if (distance[12]) begin
          $display("write %0d passes the drained pointer", write_count);
          errors <= errors + 1;
        end
        write_count <= write_count + 1;
      end
      if (user_done) begin
        if (user_headroom != users[completed][14:0]) begin
          $display("user %0d: headroom %h, expected %h", completed, user_headroom, users[completed][14:0]);
          errors <= errors + 1;
        end
        completed <= completed + 1;
      end
      seen[0] <= seen[0] + int'(early_user);
      seen[1] <= seen[1] + int'(late_user);
      seen[2] <= seen[2] + int'(late_beat);
      seen[3] <= seen[3] + int'(mismatch_beat);
      seen[4] <= seen[4] + int'(resync_beat);
    end
  end

  int cycles;
  int write_total;
  string names [5] = '{"early users", "late users", "late beats", "mismatched beats", "resync drops"};

  initial begin
    cycles = 0;
    write_total = 0;
    #1;
    while (writes[write_total][80])
      write_total++;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while ((write_count < write_total || beats[beat_index][40]) && cycles < 400000) begin
      @(posedge clk);
      cycles++;
      if (cycles % 20000 == 0)
        $display("cycle %0d: %0d of %0d writes, beat %0d", cycles, write_count, write_total, beat_index);
    end
    repeat (50) @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      $display("%s: %0d, expected %0d", names[i], seen[i], counts[i]);
      if (seen[i] != int'(counts[i]))
        errors++;
    end
    $display("%0d of %0d writes in %0d cycles, %0d errors", write_count, write_total, cycles, errors);
    if (errors == 0 && write_count == write_total)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
