// APB crossing and register file testbench

module tb_registers;
  import ester_dft_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #452 clk = ~clk;
  always #5000 pclk = ~pclk;

  // APB master
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // resets
  logic core_port_reset;
  logic core_reset;
  logic apb_port_reset;
  logic apb_reset;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (1'b0),
    .port_reset  (core_port_reset),
    .logic_reset (core_reset)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n     (presetn),
    .scan_mode   (1'b0),
    .port_reset  (apb_port_reset),
    .logic_reset (apb_reset)
  );

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  apb_slave u_apb_slave (
    .pclk            (pclk),
    .port_reset      (apb_port_reset),
    .logic_reset     (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_port_reset (core_port_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  logic                push_valid;
  user_entry_t         push_entry;
  logic                push_last;
  logic [4:0]          queue_count;
  logic                kernel_busy = 1'b0;
  logic                early_user;
  logic                late_user;
  logic                late_beat;
  logic                mismatch_beat;
  logic                resync_beat;
  logic                load_valid;
  logic                load_bank;
  logic [ROW_BITS-1:0] load_row;
  logic [63:0]         load_data;

  core_registers u_registers (
    .clk               (clk),
    .port_reset        (core_port_reset),
    .logic_reset       (core_reset),
    .apb_port_reset    (apb_port_reset),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .push_valid        (push_valid),
    .push_entry        (push_entry),
    .push_last         (push_last),
    .queue_count       (queue_count),
    .kernel_busy       (kernel_busy),
    .fill_busy         (1'b0),
    .drain_busy        (1'b1),
    .kernel_set        (1'b1),
    .kernel_user_count (5'd7),
    .early_user        (early_user),
    .late_user         (late_user),
    .late_beat         (late_beat),
    .mismatch_beat     (mismatch_beat),
    .resync_beat       (resync_beat),
    .load_valid        (load_valid),
    .load_bank         (load_bank),
    .load_row          (load_row),
    .load_data         (load_data)
  );

  // descriptor queue stand-in, emptied by a core reset
  user_entry_t pushed [$];
  logic        pushed_last [$];

  always @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
    end else if (push_valid) begin
      queue_count <= queue_count + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      pushed.delete();
      pushed_last.delete();
    end else if (push_valid) begin
      pushed.push_back(push_entry);
      pushed_last.push_back(push_last);
    end
  end

  // twiddle loads seen by the twiddle unit
  logic [72:0] loads [$];

  always @(posedge clk) begin
    if (load_valid)
      loads.push_back({load_bank, load_row, load_data});
  end

  int errors = 0;
  int ready_cycles;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  // one APB access, returns the read data and the error flag
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    ready_cycles = 0;
    do begin
      @(negedge pclk);
      ready_cycles++;
    end while (!apb_pready && ready_cycles < 1000);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check(ready_cycles < 1000, "PREADY never came");
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    logic        error;
    access(1'b1, address, data, read_data, error);
    check(error == expect_error, $sformatf("write %h: PSLVERR %b, expected %b", address, error, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] read_data;
    logic        error;
    access(1'b0, address, 32'd0, read_data, error);
    check(error == expect_error, $sformatf("read %h: PSLVERR %b, expected %b", address, error, expect_error));
    check(read_data == expected, $sformatf("read %h: %h, expected %h", address, read_data, expected));
  endtask

  function automatic logic [31:0] descriptor(input int tag, input int a, input int b, input int c, input bit last);
    return 32'(tag) | (32'(a) << 4) | (32'(b) << 8) | (32'(c) << 12) | (32'(last) << 16);
  endfunction

  // fill events, one per cycle while the count lasts
  int event_select = 0;
  int event_count = 0;

  always @(posedge clk) begin
    early_user <= (event_select == 1) && (event_count != 0);
    late_user <= (event_select == 2) && (event_count != 0);
    late_beat <= (event_select == 3) && (event_count != 0);
    mismatch_beat <= (event_select == 4) && (event_count != 0);
    resync_beat <= (event_select == 5) && (event_count != 0);
  end

  task automatic pulse(input int select, input int count);
    @(negedge clk);
    event_select = select;
    event_count = count;
    repeat (count) begin
      @(negedge clk);
      event_count = event_count - 1;
    end
    repeat (2) @(negedge clk);
  endtask

  initial begin
    logic [31:0] read_data;
    logic        error;

    $display("releasing both resets");
    repeat (3) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (5) @(negedge pclk);

    $display("identity, status and an unknown address");
    read_register(12'h000, $test$plusargs("corrupt") ? 32'hE5D0_0400 : 32'hE5D0_0401, 1'b0);
    check(ready_cycles >= 3, "PREADY came before the crossing");
    $display("PREADY after %0d pclk cycles", ready_cycles);
    read_register(12'h004, 32'h0007_0C00, 1'b0);
    read_register(12'h02C, 32'h0, 1'b1);
    write_register(12'h3FC, 32'h1234, 1'b1);
    read_register(12'h00C, 32'h0, 1'b0);
    read_register(12'h001, 32'hE5D0_0401, 1'b0);

    $display("descriptor pushes and refusals");
    write_register(12'h00C, descriptor(3, 1, 3, 1, 1), 1'b0);
    check(pushed.size() == 1 && pushed[0].length == 12'd3240 && pushed[0].tag == 4'd3 && pushed_last[0], "3240 push");
    write_register(12'h00C, descriptor(4, 8, 0, 0, 0), 1'b0);
    check(pushed.size() == 2 && pushed[1].length == 12'd3072 && !pushed_last[1], "3072 push");
    write_register(12'h00C, descriptor(5, 0, 0, 0, 0), 1'b0);
    check(pushed.size() == 3 && pushed[2].length == 12'd12, "12 push");
    write_register(12'h00C, descriptor(6, 9, 0, 0, 0), 1'b1);
    write_register(12'h00C, descriptor(6, 8, 1, 0, 0), 1'b1);
    write_register(12'h00C, descriptor(6, 0, 4, 1, 0), 1'b1);
    write_register(12'h00C, descriptor(6, 0, 6, 0, 0), 1'b1);
    write_register(12'h00C, descriptor(6, 2, 3, 1, 0), 1'b1);
    check(pushed.size() == 3, "refused pushes left the queue alone");
    read_register(12'h008, 32'h20, 1'b0);
    write_register(12'h008, 32'h20, 1'b0);
    read_register(12'h008, 32'h0, 1'b0);
    for (int i = 3; i < 16; i++)
      write_register(12'h00C, descriptor(i, 0, 1, 1, 0), 1'b0);
    read_register(12'h004, 32'h0007_0C10, 1'b0);
    write_register(12'h00C, descriptor(0, 0, 0, 0, 0), 1'b1);
    read_register(12'h008, 32'h08, 1'b0);
    check(pushed.size() == 16 && pushed[15].length == 12'd180, "full queue");
    write_register(12'h008, 32'h7F, 1'b0);

    $display("twiddle loads");
    write_register(12'h020, 32'h1FE, 1'b0);
    write_register(12'h024, 32'h1111_2222, 1'b0);
    write_register(12'h028, 32'h3333_4444, 1'b0);
    write_register(12'h024, 32'h5555_6666, 1'b0);
    write_register(12'h028, 32'h7777_8888, 1'b0);
    read_register(12'h020, 32'h100, 1'b0);
    check(loads.size() == 2, "two loads");
    check(loads[0] == {1'b1, 8'hFE, 64'h3333_4444_1111_2222}, "first load");
    check(loads[1] == {1'b1, 8'hFF, 64'h7777_8888_5555_6666}, "second load wraps the row");
    kernel_busy = 1'b1;
    write_register(12'h028, 32'h9999_AAAA, 1'b1);
    read_register(12'h020, 32'h100, 1'b0);
    read_register(12'h008, 32'h10, 1'b0);
    check(loads.size() == 2, "refused load wrote nothing");
    kernel_busy = 1'b0;
    read_register(12'h024, 32'h5555_6666, 1'b0);
    read_register(12'h028, 32'h0, 1'b0);

    $display("counters and sticky errors");
    write_register(12'h008, 32'h10, 1'b0);
    pulse(1, 3);
    pulse(2, 2);
    pulse(3, 5);
    pulse(4, 7);
    pulse(5, 4);
    read_register(12'h010, 32'd3, 1'b0);
    read_register(12'h014, 32'd2, 1'b0);
    read_register(12'h018, 32'd7, 1'b0);
    read_register(12'h01C, 32'd9, 1'b0);
    read_register(12'h008, 32'h47, 1'b0);
    write_register(12'h008, 32'h05, 1'b0);
    read_register(12'h008, 32'h42, 1'b0);
    write_register(12'h010, 32'd0, 1'b0);
    read_register(12'h010, 32'd0, 1'b0);
    pulse(4, 65540);
    read_register(12'h018, 32'hFFFF, 1'b0);

    $display("access while the core is in reset");
    rst_n = 1'b0;
    repeat (2) @(negedge pclk);
    read_register(12'h000, 32'h0, 1'b1);
    check(ready_cycles <= 2, "access in core reset was not answered at once");
    write_register(12'h00C, descriptor(1, 0, 0, 0, 0), 1'b1);
    check(pushed.size() == 0, "core reset emptied the queue");
    rst_n = 1'b1;
    @(negedge clk);
    while (core_reset)
      @(negedge clk);

    // The APB side sees the end of a core reset through its own synchronizer,
    // two pclk cycles later, and refuses accesses until then.
    while (u_apb_slave.core_in_reset)
      @(negedge pclk);
    $display("first access after the core reset ends");
    read_register(12'h000, 32'hE5D0_0401, 1'b0);
    read_register(12'h008, 32'h0, 1'b0);
    read_register(12'h018, 32'h0, 1'b0);
    read_register(12'h020, 32'h0, 1'b0);

    $display("core reset during a crossing");
    fork
      write_register(12'h00C, descriptor(2, 0, 0, 0, 0), 1'b0);
      begin
        @(posedge request);
        rst_n = 1'b0;
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check(pushed.size() == 1, $sformatf("descriptor pushed %0d times", pushed.size()));

    $display("APB reset alone");
    fork
      begin
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = 12'h00C;
        apb_pwdata = descriptor(3, 0, 0, 0, 0);
        @(negedge pclk);
        apb_penable = 1'b1;
        @(negedge pclk);
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    while (apb_reset)
      @(negedge pclk);
    check(pushed.size() == 2, $sformatf("aborted access pushed %0d descriptors", pushed.size()));
    $display("first access after the APB reset ends");
    read_register(12'h004, 32'h0007_0C02, 1'b0);

    $display("request left by an APB reset while the core is in reset");
    fork
      write_register(12'h00C, descriptor(4, 0, 0, 0, 0), 1'b0);
      begin
        wait (apb_penable);
        rst_n = 1'b0;
        @(posedge request);
        presetn = 1'b0;

        // end the core reset in the pclk cycle in which the APB port reset is
        // asserted and the request is still high
        repeat (3) @(negedge pclk);
        check(apb_port_reset && !apb_reset && request, "APB port reset alone with the request high");
        rst_n = 1'b1;
        repeat (6) @(negedge pclk);
        presetn = 1'b1;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    while (apb_reset || core_reset)
      @(negedge pclk);
    repeat (4) @(negedge pclk);
    check(pushed.size() == 0, $sformatf("request from before the APB reset was served, %0d pushes", pushed.size()));
    read_register(12'h004, 32'h0007_0C00, 1'b0);

    $display("%0d errors", errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL, watchdog");
    $finish;
  end

endmodule
