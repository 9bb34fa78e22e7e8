// Control outputs after reset, four-state

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.9042;
  localparam real APB_PERIOD = 10.0;
  localparam int SYNC_STAGES = 3;
  localparam int RESET_APB_CYCLES = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [8:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  // Inputs stay idle and known; only the state starts unknown.
  ester_dft dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(APB_PERIOD / 8);
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  int core_cycles = 600;
  int apb_cycles = 40;
  int failures = 0;
  int core_checked = 0;
  int apb_checked = 0;

  // Check one output on a falling edge; name only its first unknown value
  task automatic check_known(input string name, input logic value, input int cycle, ref int count);
    if ($isunknown(value)) begin
      if (count == 0)
        $display("FAIL %s is %b in cycle %0d after the synchronized release", name, value, cycle);
      count++;
    end
  endtask

  int unknown_tready = 0;
  int unknown_tvalid = 0;
  int unknown_tlast = 0;
  int unknown_pready = 0;
  int unknown_pslverr = 0;

  // Core side: assert, release on a falling edge, and check from the first
  // cycle after the synchronizer has released the logic.
  task automatic core_side();
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_APB_CYCLES) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("core reset released at %0t ps", $time);
    repeat (SYNC_STAGES + 1) @(negedge clk);
    for (int cycle = 1; cycle <= core_cycles; cycle++) begin
      check_known("s_axis_tready", s_axis_tready, cycle, unknown_tready);
      check_known("m_axis_tvalid", m_axis_tvalid, cycle, unknown_tvalid);
      check_known("m_axis_tlast", m_axis_tlast, cycle, unknown_tlast);
      core_checked++;
      @(negedge clk);
    end
  endtask

  task automatic apb_side();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_APB_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    $display("APB reset released at %0t ps", $time);
    repeat (SYNC_STAGES + 1) @(negedge pclk);
    for (int cycle = 1; cycle <= apb_cycles; cycle++) begin
      check_known("apb_pready", apb_pready, cycle, unknown_pready);
      check_known("apb_pslverr", apb_pslverr, cycle, unknown_pslverr);
      apb_checked++;
      @(negedge pclk);
    end
  endtask

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("apb_cycles=%d", apb_cycles));
    fork
      core_side();
      apb_side();
    join

    // Summary
    $display("s_axis_tready  %0d of %0d clk cycles unknown", unknown_tready, core_checked);
    $display("m_axis_tvalid  %0d of %0d clk cycles unknown", unknown_tvalid, core_checked);
    $display("m_axis_tlast   %0d of %0d clk cycles unknown", unknown_tlast, core_checked);
    $display("apb_pready     %0d of %0d pclk cycles unknown", unknown_pready, apb_checked);
    $display("apb_pslverr    %0d of %0d pclk cycles unknown", unknown_pslverr, apb_checked);
    failures = unknown_tready + unknown_tvalid + unknown_tlast + unknown_pready + unknown_pslverr;
    if (core_checked != core_cycles || apb_checked != apb_cycles)
      $display("FAIL only %0d clk and %0d pclk cycles checked", core_checked, apb_checked);
    else if (failures != 0)
      $display("FAIL %0d unknown control output values", failures);
    else
      $display("PASS five control outputs known for %0d clk and %0d pclk cycles", core_cycles, apb_cycles);
    $finish;
  end

endmodule
