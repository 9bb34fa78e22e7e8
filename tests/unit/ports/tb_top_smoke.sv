// Top-level smoke test

module tb_top_smoke;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #452 clk = ~clk;
  always #5000 pclk = ~pclk;

  logic [31:0] s_axis_tdata;
  logic [3:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [8:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  ester_dft dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // cases from the reference model, each at its own offset in one image
  localparam int CASE_WORDS = 6484;
  localparam int MAX_CASES = 8;
  string case_files [$];
  int    case_count;
  logic [31:0] case_image [0:MAX_CASES * CASE_WORDS - 1];
  logic [63:0] twiddle_0 [0:255];
  logic [63:0] twiddle_1 [0:255];
  int errors = 0;
  bit last_each;
  int valid_percent;
  int ready_percent;

  bit core_reset_test;
  bit apb_reset_test;

  initial begin
    core_reset_test = $test$plusargs("core_reset");
    apb_reset_test = $test$plusargs("apb_reset");
    if (core_reset_test) begin
      case_files = '{"user_1080_random", "user_12_random", "user_60_random"};
      last_each = 1'b1;
    end else if ($test$plusargs("mix")) begin
      case_files = '{"user_12_random", "user_60_random", "user_120_random", "user_1080_random", "user_3240_random",
                     "user_2916_random", "user_24_random", "user_324_qpsk"};
      last_each = 1'b0;
    end else begin
      case_files = '{"user_12_random", "user_60_random"};
      last_each = 1'b1;
    end
    if (!$value$plusargs("valid=%d", valid_percent))
      valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    case_count = case_files.size();
    foreach (case_files[i])
      $readmemh({"tests/cases/", case_files[i], ".hex"}, case_image, i * CASE_WORDS);

    // flip one expected output bit of the last user to see the check fail
    if ($test$plusargs("corrupt"))
      case_image[(case_count - 1) * CASE_WORDS + 2 + int'(case_image[(case_count - 1) * CASE_WORDS]) + 3][0] ^= 1'b1;
    $readmemh("tests/cases/twiddle_bank_0.hex", twiddle_0);
    $readmemh("tests/cases/twiddle_bank_1.hex", twiddle_1);
  end

  function automatic logic [31:0] case_word(input int index, input int position);
    return case_image[index * CASE_WORDS + position];
  endfunction

  // APB master, driven on the falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge pclk);
      wait_cycles++;
    end while (!apb_pready && wait_cycles < 1000);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (wait_cycles >= 1000) begin
      $display("APB access to %h never ended", address);
      errors++;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error) begin
      $display("APB write %h = %h refused", address, data);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  function automatic logic [31:0] descriptor_of(input int length, input int tag, input bit last);
    int rest;
    int a;
    int b;
    int c;
    rest = length / 12;
    a = 0;
    b = 0;
    c = 0;
    while (rest % 2 == 0) begin
      rest /= 2;
      a++;
    end
    while (rest % 3 == 0) begin
      rest /= 3;
      b++;
    end
    while (rest % 5 == 0) begin
      rest /= 5;
      c++;
    end
    return 32'(tag) | (32'(a) << 4) | (32'(b) << 8) | (32'(c) << 12) | (32'(last) << 16);
  endfunction

  // input stream
  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  end

  task automatic send_user(input int index, input int tag, input int first = 0, input int count = -1);
    int length;
    length = int'(case_word(index, 0));
    if (count < 0)
      count = length - first;
    for (int n = first; n < first + count; n++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      while ($urandom_range(99) >= valid_percent)
        @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = case_word(index, 2 + n);
      s_axis_tuser = 4'(tag);
      s_axis_tlast = (n == length - 1);
      @(posedge clk);
      while (!s_axis_tready)
        @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // output check
  int received [MAX_CASES];
  int current = 0;
  int cycle = 0;

  always @(posedge clk)
    m_axis_tready <= $urandom_range(99) < ready_percent;

  always @(posedge clk)
    cycle <= cycle + 1;

  // no stream transfer while the core logic is in reset
  always @(posedge clk) begin
    if (dut.core_reset && (s_axis_tready || m_axis_tvalid)) begin
      $display("stream port open during a core reset at cycle %0d", cycle);
      errors <= errors + 1;
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && current < case_count) begin
      int length;
      int k;
      logic [31:0] expected;
      length = int'(case_word(current, 0));
      k = received[current];
      expected = case_word(current, 2 + length + k);
      if (m_axis_tdata != expected || m_axis_tuser != {4'(current + 1), 5'(case_word(current, 1))} || m_axis_tlast != (k == length - 1)) begin
        if (errors < 20)
          $display("user %0d output %0d: data %h user %h last %b, expected %h user %h last %b", current, k, m_axis_tdata,
                   m_axis_tuser, m_axis_tlast, expected, {4'(current + 1), 5'(case_word(current, 1))}, k == length - 1);
        errors <= errors + 1;
      end
      received[current] <= k + 1;
      if (k == length - 1) begin
        $display("cycle %0d: user %0d (N = %0d) complete", cycle, current, length);
        current <= current + 1;
      end
    end
  end

  // Interrupt the first user with a core reset. Its remaining beats must be
  // dropped until the tag of the next descriptor arrives.
  task automatic run_core_reset();
    logic [31:0] data;
    logic        error;
    current = 1;
    apb_write(12'h00C, descriptor_of(int'(case_word(0, 0)), 1, 1'b1));
    send_user(0, 1, 0, 500);
    $display("core reset in the middle of user 0");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        send_user(0, 1, 500);
        send_user(1, 2);
        send_user(2, 3);
      end
      begin
        do
          apb_read(12'h000, data, error);
        while (error);
        $display("first APB access after the core reset: ID %h", data);
        if (data != 32'hE5D0_0401)
          errors++;
        apb_write(12'h00C, descriptor_of(int'(case_word(1, 0)), 2, 1'b1));
        apb_write(12'h00C, descriptor_of(int'(case_word(2, 0)), 3, 1'b1));
      end
    join
    while (current < case_count && cycle < 400000)
      @(posedge clk);
    apb_read(12'h008, data, error);
    $display("ERROR %h after the core reset", data);
    if (data != 32'h40)
      errors++;
    apb_read(12'h01C, data, error);
    $display("DROPPED %0d, expected 580", data);
    if (data != 32'd580)
      errors++;
  endtask

  // Reset the APB side alone while the streams run.
  task automatic run_apb_reset();
    logic [31:0] data;
    logic        error;
    repeat (200) @(negedge pclk);
    $display("APB reset during traffic");
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    while (dut.apb_reset)
      @(negedge pclk);
    apb_read(12'h004, data, error);
    $display("first APB access after the APB reset: STATUS %h", data);
    if (error)
      errors++;
  endtask

  initial begin
    $display("releasing the resets");
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    // control outputs are known once the resets have acted (four-state simulators)
    if ($isunknown({s_axis_tready, m_axis_tvalid, apb_pready, apb_pslverr, apb_prdata, scan_out})) begin
      $display("control output unknown after reset");
      errors++;
    end

    $display("loading the twiddle banks");
    for (int bank = 0; bank < 2; bank++) begin
      apb_write(12'h020, 32'(bank) << 8);
      for (int word = 0; word < 189; word++) begin
        apb_write(12'h024, bank == 0 ? twiddle_0[word][31:0] : twiddle_1[word][31:0]);
        apb_write(12'h028, bank == 0 ? twiddle_0[word][63:32] : twiddle_1[word][63:32]);
      end
    end

    if (core_reset_test) begin
      run_core_reset();
    end else begin
      $display("pushing descriptors");
      for (int i = 0; i < case_count; i++)
        apb_write(12'h00C, descriptor_of(int'(case_word(i, 0)), i + 1, last_each || i == case_count - 1));

      $display("sending the users");
      fork
        for (int i = 0; i < case_count; i++)
          send_user(i, i + 1);
        if (apb_reset_test)
          run_apb_reset();
      join
    end

    while (current < case_count && cycle < 400000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    $display("%0d of %0d users complete, %0d errors", current, case_count, errors);
    if (errors == 0 && current == case_count)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
