// Bank latency monitor

`timescale 1ns/1ps

module bank_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  read_issue,
  input logic [7:0]  read_bank,
  input logic [1:0]  read_return,
  input logic [1:0]  write_issue,
  input logic [7:0]  write_bank,
  input logic [15:0] bank_write
);

  localparam int BANKS = 16;
  localparam int PAIRS = 2;
  localparam int READ_LIMIT = 4;
  localparam int WRITE_LIMIT = 3;
  localparam longint PENDING_LIMIT = 64;

  // accesses on their way, oldest first
  longint read_cycle [PAIRS][$];
  int read_bank_of [PAIRS][$];
  longint write_cycle [BANKS][$];

  // per-bank record
  int reads [BANKS];
  int read_min [BANKS];
  int read_max [BANKS];
  int writes [BANKS];
  int write_min [BANKS];
  int write_max [BANKS];
  int fills [BANKS];

  longint cycle = 0;
  bit armed = 1'b0;
  int cut = 0;

  // core reset tracking, as in the testbench
  bit episode = 1'b0;
  int low_edges = 0;
  int high_edges = 0;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_min[bank] = 1 << 30;
      write_min[bank] = 1 << 30;
    end
  end

  function automatic void fail(string message);
    bench_log::fail({"bank monitor: ", message});
  endfunction

  // Drop what a core reset cut off. Nothing is in flight once the logic has
  // left reset, so every access still listed was lost with it.
  function automatic void drop_pending();
    for (int pair = 0; pair < PAIRS; pair++) begin
      cut += read_cycle[pair].size();
      read_cycle[pair].delete();
      read_bank_of[pair].delete();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      cut += write_cycle[bank].size();
      write_cycle[bank].delete();
    end
  endfunction

  function automatic void take_read(int pair);
    int bank;
    int latency;
    if (read_cycle[pair].size() == 0) begin
      fail($sformatf("pair %0d returned a read word with no read issued, trace cycle %0d", pair, cycle));
      return;
    end
    latency = int'(cycle - read_cycle[pair].pop_front());
    bank = read_bank_of[pair].pop_front();
    reads[bank]++;
    if (latency < read_min[bank]) read_min[bank] = latency;
    if (latency > read_max[bank]) read_max[bank] = latency;
    if (latency > READ_LIMIT) begin
      fail($sformatf("read of pair %0d from bank D%0d took %0d cycles, trace cycle %0d", pair, bank, latency, cycle));
    end
  endfunction

  // A take with no kernel write waiting on its bank is a fill write.
  function automatic void take_write(int bank);
    int latency;
    if (write_cycle[bank].size() == 0) begin
      fills[bank]++;
      return;
    end
    latency = int'(cycle - write_cycle[bank].pop_front()) + 1;
    writes[bank]++;
    if (latency < write_min[bank]) write_min[bank] = latency;
    if (latency > write_max[bank]) write_max[bank] = latency;
    if (latency > WRITE_LIMIT) begin
      fail($sformatf("write to bank D%0d took %0d cycles, trace cycle %0d", bank, latency, cycle));
    end
  endfunction

  // Report an access that waits far beyond its latency, once, and forget it.
  function automatic void check_overdue();
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (read_cycle[pair].size() > 0 && cycle - read_cycle[pair][0] > PENDING_LIMIT) begin
        fail($sformatf("read of pair %0d from bank D%0d issued in trace cycle %0d never returned",
                       pair, read_bank_of[pair][0], read_cycle[pair][0]));
        void'(read_cycle[pair].pop_front());
        void'(read_bank_of[pair].pop_front());
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_cycle[bank].size() > 0 && cycle - write_cycle[bank][0] > PENDING_LIMIT) begin
        fail($sformatf("write to bank D%0d issued in trace cycle %0d never reached the SRAM", bank, write_cycle[bank][0]));
        void'(write_cycle[bank].pop_front());
      end
    end
  endfunction

  // The trace shows each event one cycle late, so it is low from the fifth
  // edge after rst_n falls, one after the logic enters reset, to the fourth
  // edge with rst_n high. Events of the cycle after that show on the fifth.
  always @(posedge clk) begin : trace
    int index;
    bit quiet;
    bit released;
    cycle++;

    if (!rst_n) begin
      if (!episode) begin
        episode = 1'b1;
        low_edges = 0;
      end
      high_edges = 0;
      low_edges++;
    end else if (episode) begin
      high_edges++;
    end
    quiet = 1'b0;
    released = 1'b0;
    if (episode) begin
      index = low_edges + high_edges;
      if (index > low_edges + 4) begin
        episode = 1'b0;
        released = 1'b1;
      end else begin
        quiet = index >= 5;
      end
    end

    if (released) begin
      if (armed) drop_pending();
      armed = 1'b1;
    end

    if (!armed) begin
      // nothing is judged before the first reset has acted
    end else if ($isunknown({read_issue, read_bank, read_return, write_issue, write_bank, bank_write})) begin
      fail($sformatf("a trace port is unknown in trace cycle %0d", cycle));
    end else if (quiet) begin
      if ({read_issue, read_return, write_issue, bank_write} != '0) fail("a trace port is high while the core is in reset");
    end else begin
      // returns and takes first, so that an issue in the same cycle waits for a later one
      for (int pair = 0; pair < PAIRS; pair++) if (read_return[pair]) take_read(pair);
      for (int bank = 0; bank < BANKS; bank++) if (bank_write[bank]) take_write(bank);
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (read_issue[pair]) begin
          read_cycle[pair].push_back(cycle);
          read_bank_of[pair].push_back(int'(read_bank[4*pair +: 4]));
        end
        if (write_issue[pair]) write_cycle[int'(write_bank[4*pair +: 4])].push_back(cycle);
      end
      check_overdue();
    end
  end

  function automatic int largest(int values [BANKS]);
    int result;
    result = values[0];
    foreach (values[bank]) if (values[bank] > result) result = values[bank];
    return result;
  endfunction

  function automatic int smallest(int values [BANKS]);
    int result;
    result = values[0];
    foreach (values[bank]) if (values[bank] < result) result = values[bank];
    return result;
  endfunction

  // End of a run: nothing may still wait, every access of a kind must take
  // the same number of cycles, and the workload prints the figures.
  function automatic void finish(bit figures);
    int read_total;
    int write_total;
    int fill_total;
    int missing;

    if (!episode) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (read_cycle[pair].size() > 0) begin
          fail($sformatf("%0d reads of pair %0d still wait at the end, the first from bank D%0d issued in trace cycle %0d",
                         read_cycle[pair].size(), pair, read_bank_of[pair][0], read_cycle[pair][0]));
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (write_cycle[bank].size() > 0) begin
          fail($sformatf("%0d writes to bank D%0d still wait at the end, the first issued in trace cycle %0d",
                         write_cycle[bank].size(), bank, write_cycle[bank][0]));
        end
      end
    end

    // per-bank table
    read_total = 0;
    write_total = 0;
    fill_total = 0;
    bench_log::note($sformatf("bank latency over %0d trace cycles, %0d accesses cut by core resets", cycle, cut));
    $display("  bank     reads  min  max    writes  min  max     fills");
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("  D%-4d %9d %4s %4s %9d %4s %4s %9d", bank,
               reads[bank], reads[bank] > 0 ? $sformatf("%0d", read_min[bank]) : "-",
               reads[bank] > 0 ? $sformatf("%0d", read_max[bank]) : "-",
               writes[bank], writes[bank] > 0 ? $sformatf("%0d", write_min[bank]) : "-",
               writes[bank] > 0 ? $sformatf("%0d", write_max[bank]) : "-", fills[bank]);
      read_total += reads[bank];
      write_total += writes[bank];
      fill_total += fills[bank];
    end
    $display("  all   %9d %4s %4s %9d %4s %4s %9d", read_total,
             read_total > 0 ? $sformatf("%0d", smallest(read_min)) : "-",
             read_total > 0 ? $sformatf("%0d", largest(read_max)) : "-", write_total,
             write_total > 0 ? $sformatf("%0d", smallest(write_min)) : "-",
             write_total > 0 ? $sformatf("%0d", largest(write_max)) : "-", fill_total);

    // every access of a kind alike, as the pipelines are fixed
    if (read_total > 0 && smallest(read_min) != largest(read_max)) begin
      fail($sformatf("read latency ranges from %0d to %0d cycles", smallest(read_min), largest(read_max)));
    end
    if (write_total > 0 && smallest(write_min) != largest(write_max)) begin
      fail($sformatf("write latency ranges from %0d to %0d cycles", smallest(write_min), largest(write_max)));
    end

    if (!figures) return;
    missing = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reads[bank] == 0 || writes[bank] == 0) begin
        fail($sformatf("bank D%0d was not both read and written by the kernel (%0d reads, %0d writes)",
                       bank, reads[bank], writes[bank]));
        missing++;
      end
    end
    if (missing > 0) return;
    $display("FIGURE read_latency %0d", largest(read_max));
    $display("FIGURE read_latency_spread %0d", largest(read_max) - smallest(read_max));
    $display("FIGURE write_latency %0d", largest(write_max));
    $display("FIGURE write_latency_spread %0d", largest(write_max) - smallest(write_max));
  endfunction

endmodule
