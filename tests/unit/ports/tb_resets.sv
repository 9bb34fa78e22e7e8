// Port behaviour around a core reset

module tb_resets;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic corrupt;

  always #1 clk = ~clk;

  initial corrupt = $test$plusargs("corrupt");

  logic port_reset;
  logic logic_reset;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (scan_mode),
    .port_reset  (port_reset),
    .logic_reset (logic_reset)
  );

  // both streams run continuously, the fill and the sink always ready
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_tag;
  logic        beat_last;
  logic        sample_ready;
  logic [31:0] m_axis_tdata;
  logic [8:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  always @(posedge clk) begin
    s_axis_tdata <= $urandom;
    s_axis_tvalid <= $urandom_range(3) != 0;
    m_axis_tready <= $urandom_range(3) != 0;
  end

  input_port u_input_port (
    .clk           (clk),
    .port_reset    (port_reset),
    .logic_reset   (logic_reset),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .beat_take     (beat_valid),
    .fill_ready    (1'b1)
  );

  output_port u_output_port (
    .clk           (clk),
    .port_reset    (port_reset),
    .logic_reset   (logic_reset),
    .sample_valid  (1'b1),
    .sample_data   (32'h1234_5678),
    .sample_user   (9'h1AB),
    .sample_last   (1'b0),
    .sample_ready  (sample_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // no transfer in a cycle whose edge the logic sees in reset
  int errors = 0;
  int transfers_in = 0;
  int transfers_out = 0;
  logic logic_reset_before;

  always @(posedge clk) begin
    logic_reset_before <= logic_reset;
    if (logic_reset && !scan_mode && !corrupt && (s_axis_tready || m_axis_tvalid)) begin
      $display("port open while the logic is in reset at %0t", $time);
      errors <= errors + 1;
    end
    if (logic_reset && corrupt && !s_axis_tready) begin
      $display("port closed while the logic is in reset at %0t", $time);
      errors <= errors + 1;
    end
    if (port_reset && !logic_reset && !logic_reset_before && !scan_mode && !u_core_reset.stage_2) begin
      $display("port reset without the second stage at %0t", $time);
      errors <= errors + 1;
    end
    transfers_in <= transfers_in + int'(s_axis_tvalid && s_axis_tready);
    transfers_out <= transfers_out + int'(m_axis_tvalid && m_axis_tready);
  end

  // ports close one cycle before the logic enters reset and reopen after it
  int close_cycle;
  int reset_cycle;
  int release_cycle;
  int open_cycle;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait (port_reset);
    close_cycle = cycle;
    wait (logic_reset);
    reset_cycle = cycle;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    wait (!logic_reset);
    release_cycle = cycle;
    if (port_reset) begin
      $display("port reset outlasts the logic reset");
      errors++;
    end
    wait (s_axis_tready);
    open_cycle = cycle;
    $display("reset of %0d cycles: port reset %0d cycle before the logic, ports open %0d cycles after release",
             length, reset_cycle - close_cycle, open_cycle - release_cycle);
    if (reset_cycle - close_cycle != 1) begin
      $display("port reset not one cycle ahead");
      errors++;
    end
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    for (int length = 1; length < 6; length++) begin
      reset_pulse(length);
      repeat ($urandom_range(30, 5)) @(negedge clk);
    end

    $display("scan mode bypasses the synchronizer");
    scan_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    if (!port_reset || !logic_reset) begin
      $display("scan mode reset not direct");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    #0.1;
    if (port_reset || logic_reset) begin
      $display("scan mode release not direct");
      errors++;
    end
    scan_mode = 1'b0;
    repeat (10) @(negedge clk);

    $display("%0d beats in, %0d beats out, %0d errors", transfers_in, transfers_out, errors);
    if (errors == 0 && transfers_in > 50 && transfers_out > 50)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
