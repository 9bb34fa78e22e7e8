// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [8:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Shift mode holds both resets off, so nothing but the chains moves.
  ester_dft dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 100 MHz; pclk a quarter period later, since they are unrelated
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  always #(PERIOD / 2) clk = ~clk;

  // Chain lengths and clocks from the plusargs
  int length [CHAINS];
  bit on_pclk [CHAINS];
  int patterns = 128;
  int seed = 1;

  initial begin
    string clock_name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $display("FAIL no +length_%0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("clock_%0d=%%s", chain), clock_name)) begin
        $display("FAIL no +clock_%0d", chain);
        $finish;
      end
      on_pclk[chain] = clock_name == "pclk";
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("FAIL chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
    end
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
  end

  // Shift one chain: drive scan_in after each falling edge, and compare
  // scan_out with the bit driven length edges earlier. Every SDFH stage
  // inverts, so an odd length inverts the pattern.
  int compared [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];

  task automatic shift_chain(input int chain);
    bit applied [];
    int edges;
    int local_seed;
    bit expected;
    logic seen;

    edges = length[chain] + patterns;
    applied = new[edges + 1];
    local_seed = seed * 97 + chain;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (on_pclk[chain]) @(negedge pclk); else @(negedge clk);
      if (edge_index > length[chain]) begin
        compared[chain]++;
        seen = scan_out[chain];
        expected = applied[edge_index - length[chain]] ^ length[chain][0];
        if ($isunknown(seen)) begin
          if (unknowns[chain] == 0)
            $display("chain %2d: scan_out is %b after edge %0d", chain, seen, edge_index);
          unknowns[chain]++;
        end else if (seen !== expected) begin
          if (errors[chain] == 0)
            $display("chain %2d: scan_out %b after edge %0d, expected %b", chain, seen, edge_index, expected);
          errors[chain]++;
        end
      end
      applied[edge_index] = $random(local_seed);
      scan_in[chain] = applied[edge_index];
    end
  endtask

  initial begin
    int failed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %s length %5d, %0d bits compared, %0d wrong, %0d unknown", chain,
               on_pclk[chain] ? "pclk" : "clk ", length[chain], compared[chain], errors[chain], unknowns[chain]);
      if (errors[chain] != 0 || unknowns[chain] != 0 || compared[chain] != patterns)
        failed++;
    end
    if (failed != 0)
      $display("FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
