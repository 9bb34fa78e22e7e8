// APB master of the testbench

`timescale 1ns/1ps

class apb_master;

  localparam int OKAY = 0;
  localparam int SLVERR = 1;
  localparam int ABORTED = 2;
  localparam int WAIT_LIMIT = 400;

  virtual apb_bus bus;
  int next_ticket = 0;
  int serving = 0;
  realtime start_time = 0.0;
  realtime end_time = 0.0;
  int wait_min = 1000000;
  int wait_max = 0;
  int completions = 0;

  function new(virtual apb_bus bus);
    this.bus = bus;
  endfunction

  static function string outcome_name(int outcome);
    case (outcome)
      OKAY: return "OKAY";
      SLVERR: return "PSLVERR";
      default: return "an abort";
    endcase
  endfunction

  // Accesses are served in the order they were asked for, so a polling loop
  // never starves the host. An immediate access drives its setup phase right
  // after the current pclk edge. An access is abandoned when presetn falls,
  // as the host is reset too.
  task access(input bit write, input logic [11:0] address, input logic [31:0] data,
              output logic [31:0] read_data, output int outcome, input bit immediate = 1'b0);
    int waited;
    int ticket;
    ticket = next_ticket;
    next_ticket++;
    while (serving != ticket) @(posedge bus.pclk);
    if (!immediate) begin
      @(posedge bus.pclk);
      while (bus.usable !== 1'b1) @(posedge bus.pclk);
    end

    // setup phase
    start_time = $realtime;
    bus.psel <= 1'b1;
    bus.penable <= 1'b0;
    bus.pwrite <= write;
    bus.paddr <= address;
    bus.pwdata <= write ? data : 32'h0;
    outcome = ABORTED;
    read_data = '0;
    waited = 0;
    @(posedge bus.pclk or negedge bus.presetn);

    // access phase until PREADY
    if (bus.presetn) begin
      bus.penable <= 1'b1;
      forever begin
        @(posedge bus.pclk or negedge bus.presetn);
        if (!bus.presetn) break;
        if ($isunknown(bus.pready)) bench_log::fail($sformatf("apb_pready is unknown in an access to 0x%03h", address));
        if (bus.pready === 1'b1) begin
          if ($isunknown(bus.pslverr)) bench_log::fail($sformatf("apb_pslverr is unknown in an access to 0x%03h", address));
          if (!write && $isunknown(bus.prdata)) bench_log::fail($sformatf("apb_prdata is unknown in a read of 0x%03h", address));
          outcome = bus.pslverr === 1'b0 ? OKAY : SLVERR;
          read_data = bus.prdata;
          break;
        end
        waited++;
        if (waited > WAIT_LIMIT) bench_log::abort($sformatf("no PREADY %0d pclk cycles into an access to 0x%03h", WAIT_LIMIT, address));
      end
    end
    bus.psel <= 1'b0;
    bus.penable <= 1'b0;
    end_time = $realtime;
    completions++;
    if (outcome == OKAY) begin
      if (waited < wait_min) wait_min = waited;
      if (waited > wait_max) wait_max = waited;
    end
    serving++;
  endtask

  task read(input logic [11:0] address, output logic [31:0] value);
    int outcome;
    access(1'b0, address, '0, value, outcome);
    if (outcome != OKAY) bench_log::fail($sformatf("read of 0x%03h ended with %s", address, outcome_name(outcome)));
  endtask

  task write(input logic [11:0] address, input logic [31:0] value);
    int outcome;
    logic [31:0] unused;
    access(1'b1, address, value, unused, outcome);
    if (outcome != OKAY) bench_log::fail($sformatf("write of 0x%03h ended with %s", address, outcome_name(outcome)));
  endtask

  task check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      bench_log::fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", label, value, address, expected, mask));
    end
  endtask

  task refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string label);
    int outcome;
    logic [31:0] value;
    access(write, address, data, value, outcome);
    if (outcome != SLVERR) bench_log::fail($sformatf("%s ended with %s, expected PSLVERR", label, outcome_name(outcome)));
    if (!write && value !== 32'h0) bench_log::fail($sformatf("%s read 0x%08h, expected 0", label, value));
  endtask

endclass
