// Set closing and swap testbench

module tb_sets;
  import ester_dft_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // descriptors: length and last flag, with the set each one must land in
  typedef struct {
    int length;
    bit last;
    int symbol;
  } descriptor_t;

  descriptor_t descriptors [$];

  initial begin
    descriptors.push_back('{12, 1, 0});
    for (int i = 0; i < 16; i++)
      descriptors.push_back('{60, 0, 1});
    descriptors.push_back('{3240, 0, 2});
    descriptors.push_back('{1080, 0, 3});
    descriptors.push_back('{2916, 0, 3});
    descriptors.push_back('{120, 1, 4});
    descriptors.push_back('{24, 0, 5});
    descriptors.push_back('{36, 1, 5});

    // move one user to another symbol to see the check fail
    if ($test$plusargs("corrupt"))
      descriptors[5].symbol = 2;
  end

  logic        push_valid;
  user_entry_t push_entry;
  logic        push_last;
  logic [4:0]  queue_count;
  logic        head_valid;
  user_entry_t head_entry;
  logic        fill_can_open;
  logic        fill_open;
  logic [12:0] fill_pointer;
  logic [12:0] fill_drained;
  logic        fill_user_done;
  logic [14:0] fill_user_headroom;
  logic        kernel_set;
  logic        kernel_start;
  logic [4:0]  kernel_user_count;
  logic [3:0]  kernel_read_index;
  user_entry_t kernel_read_entry;
  logic        kernel_exponent_write;
  logic [3:0]  kernel_exponent_index;
  logic [4:0]  kernel_exponent;
  logic        kernel_done;
  logic        kernel_busy;
  logic        drain_start;
  logic [4:0]  drain_user_count;
  logic [3:0]  drain_read_index;
  user_entry_t drain_read_entry;
  logic        drain_user_done;
  logic [11:0] drain_user_length;
  logic        drain_busy;

  set_manager u_sets (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL at cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // Stand-ins drive and sample on the falling edge, away from the design's edge.

  // push every descriptor up front, waiting while the queue is full
  initial begin
    push_valid = 1'b0;
    push_entry = '0;
    push_last = 1'b0;
    wait (!rst);
    foreach (descriptors[i]) begin
      @(negedge clk);
      while (queue_count == 5'd16)
        @(negedge clk);
      push_valid = 1'b1;
      push_entry.tag = 4'(i);
      push_entry.length = 12'(descriptors[i].length);
      push_last = descriptors[i].last;
      @(negedge clk);
      push_valid = 1'b0;
    end
  end

  // fill stand-in: each user takes N/2 cycles, headroom is its index
  int filled = 0;
  int set_pointer [2] = '{0, 0};
  int fill_wait;

  initial begin
    fill_open = 1'b0;
    fill_user_done = 1'b0;
    fill_user_headroom = '0;
    wait (!rst);
    forever begin
      @(negedge clk);
      if (fill_can_open && filled < descriptors.size()) begin
        check(int'(fill_pointer[11:0]) == set_pointer[~kernel_set], "user base");
        set_pointer[~kernel_set] = (set_pointer[~kernel_set] + int'(head_entry.length)) % 4096;
        fill_open = 1'b1;
        fill_wait = int'(head_entry.length) / 2;
        @(negedge clk);
        fill_open = 1'b0;
        repeat (fill_wait) @(negedge clk);
        fill_user_done = 1'b1;
        fill_user_headroom = 15'(filled);
        filled++;
        @(negedge clk);
        fill_user_done = 1'b0;
      end
    end
  end

  // kernel stand-in: writes an exponent per user, then reports done
  int kernel_next = 0;
  int symbols_started = 0;
  int last_start = -10;

  initial begin
    kernel_done = 1'b1;
    kernel_read_index = '0;
    kernel_exponent_write = 1'b0;
    kernel_exponent_index = '0;
    kernel_exponent = '0;
    wait (!rst);
    forever begin
      @(negedge clk);
      if (kernel_start) begin
        check(cycle - last_start > 2, "two swaps within two cycles");
        last_start = cycle;
        kernel_done = 1'b0;
        check(kernel_busy, "kernel busy with the start");
        for (int user = 0; user < int'(kernel_user_count); user++) begin
          kernel_read_index = 4'(user);
          @(negedge clk);
          check(int'(kernel_read_entry.headroom) == kernel_next, "headroom moved with the user");
          check(int'(kernel_read_entry.tag) == kernel_next % 16, "kernel table order");
          check(descriptors[kernel_next].symbol == symbols_started, $sformatf("user %0d in kernel set of symbol %0d", kernel_next, symbols_started));
          kernel_next++;
          kernel_exponent_write = 1'b1;
          kernel_exponent_index = 4'(user);
          kernel_exponent = 5'(kernel_read_entry.tag + 3);
          @(negedge clk);
          kernel_exponent_write = 1'b0;
        end
        symbols_started++;
        repeat (40) @(negedge clk);
        kernel_done = 1'b1;
      end
    end
  end

  // drain stand-in: checks the drain table, then releases the users
  int drained = 0;

  initial begin
    drain_busy = 1'b0;
    drain_read_index = '0;
    drain_user_done = 1'b0;
    drain_user_length = '0;
    wait (!rst);
    forever begin
      @(negedge clk);
      if (drain_start) begin
        drain_busy = 1'b1;
        for (int user = 0; user < int'(drain_user_count); user++) begin
          drain_read_index = 4'(user);
          @(negedge clk);
          check(int'(drain_read_entry.tag) == drained % 16, $sformatf("drained tag %0d, expected %0d", drain_read_entry.tag, drained % 16));
          check(int'(drain_read_entry.exponent) == int'(drain_read_entry.tag) + 3, $sformatf("exponent %0d moved with user tag %0d", drain_read_entry.exponent, drain_read_entry.tag));
          repeat (int'(drain_read_entry.length) / 4) @(negedge clk);
          drain_user_done = 1'b1;
          drain_user_length = drain_read_entry.length;
          @(negedge clk);
          drain_user_done = 1'b0;
          drained++;
        end
        drain_busy = 1'b0;
      end
    end
  end

  // the fill never runs more than a set ahead of the drain
  always @(posedge clk) begin
    if (!rst) begin
      logic [12:0] distance;
      distance = fill_pointer - fill_drained;
      check(distance <= 13'd4096, "fill pointer more than a set ahead");
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (drained < descriptors.size() && cycle < 100000)
      @(negedge clk);
    repeat (20) @(negedge clk);
    $display("%0d users drained, %0d kernel sets, %0d errors", drained, symbols_started, errors);
    check(symbols_started == 6, "six symbols");
    check(drained == descriptors.size(), "every user drained");
    check(!kernel_start && !drain_start, "no swap once everything is drained");
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
