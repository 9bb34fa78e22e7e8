// Descriptor queue, user tables and set swap

module set_manager
  import ester_dft_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // descriptor pushes
  input  logic               push_valid,
  input  user_entry_t        push_entry,
  input  logic               push_last,
  output logic [4:0]         queue_count,

  // fill
  output logic               head_valid,
  output user_entry_t        head_entry,
  output logic               fill_can_open,
  input  logic               fill_open,
  output logic [12:0]        fill_pointer,
  output logic [12:0]        fill_drained,
  input  logic               fill_user_done,
  input  logic [14:0]        fill_user_headroom,

  // kernel
  output logic               kernel_set,
  output logic               kernel_start,
  output logic [4:0]         kernel_user_count,
  input  logic [3:0]         kernel_read_index,
  output user_entry_t        kernel_read_entry,
  input  logic               kernel_exponent_write,
  input  logic [3:0]         kernel_exponent_index,
  input  logic [4:0]         kernel_exponent,
  input  logic               kernel_done,
  output logic               kernel_busy,

  // drain
  output logic               drain_start,
  output logic [4:0]         drain_user_count,
  input  logic [3:0]         drain_read_index,
  output user_entry_t        drain_read_entry,
  input  logic               drain_user_done,
  input  logic [11:0]        drain_user_length,
  input  logic               drain_busy
);

  // descriptor queue
  user_entry_t queue_entry [USERS];
  logic        queue_last [USERS];
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic        queue_pop;

  assign queue_pop = fill_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid)
        queue_write <= queue_write + 4'd1;
      if (queue_pop)
        queue_read <= queue_read + 4'd1;
      queue_count <= queue_count + {4'd0, push_valid} - {4'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_entry[queue_write] <= push_entry;
      queue_last[queue_write] <= push_last;
    end
  end

  assign head_valid = queue_count != 5'd0;
  assign head_entry = queue_entry[queue_read];

  // fill set state
  user_entry_t fill_table [USERS];
  logic [4:0]  fill_count;
  logic [12:0] fill_total;
  logic        fill_closed;
  logic        fill_user_open;
  logic        fill_user_last;
  logic        head_fits;
  logic        swap;

  // A user opens only outside a swap, so the swap depends on registers alone
  // and its wide enable stays off the queue and fill paths.
  assign head_fits = (fill_total + {1'b0, head_entry.length}) <= 13'd4096;
  assign fill_can_open = head_valid & ~fill_closed & ~fill_user_open & head_fits & ~fill_count[4] & ~swap;

  // pointers of both sets, each with a lap bit
  logic [12:0] fill_pointers [2];
  logic [12:0] drained_pointers [2];
  logic        fill_set;

  assign fill_set = ~kernel_set;
  assign fill_pointer = fill_pointers[fill_set];
  assign fill_drained = drained_pointers[fill_set];

  // kernel and drain tables
  user_entry_t kernel_table [USERS];
  user_entry_t drain_table [USERS];

  assign kernel_read_entry = kernel_table[kernel_read_index];
  assign drain_read_entry = drain_table[drain_read_index];

  // swap
  logic [1:0] swap_holdoff;
  logic       fill_set_ready;
  logic       work_waiting;

  assign fill_set_ready = fill_closed | ((fill_count == 5'd0) & ~fill_user_open);
  assign work_waiting = (kernel_user_count != 5'd0) | (fill_count != 5'd0);
  assign swap = kernel_done & ~drain_busy & ~drain_start & (swap_holdoff == 2'd0) & fill_set_ready & work_waiting;

  assign kernel_busy = ~kernel_done | swap | kernel_start | (swap_holdoff != 2'd0);

  always_ff @(posedge clk) begin
    if (rst)
      swap_holdoff <= '0;
    else if (swap)
      swap_holdoff <= 2'd2;
    else if (swap_holdoff != 2'd0)
      swap_holdoff <= swap_holdoff - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_set <= 1'b0;
      kernel_start <= 1'b0;
      kernel_user_count <= '0;
      drain_start <= 1'b0;
      drain_user_count <= '0;
    end else begin
      kernel_start <= swap & (fill_count != 5'd0);
      drain_start <= swap & (kernel_user_count != 5'd0);
      if (swap) begin
        kernel_set <= ~kernel_set;
        kernel_user_count <= fill_count;
        drain_user_count <= kernel_user_count;
      end
    end
  end

  // table moves at the swap, exponents from the sequencer
  always_ff @(posedge clk) begin
    for (int user = 0; user < USERS; user++) begin
      if (swap) begin
        drain_table[user] <= kernel_table[user];
        kernel_table[user] <= fill_table[user];
      end else if (kernel_exponent_write && kernel_exponent_index == 4'(user)) begin
        kernel_table[user].exponent <= kernel_exponent;
      end
    end
  end

  // fill table entries, written at open and completed with the headroom
  logic [3:0] open_index;

  assign open_index = fill_count[3:0] - 4'd1;

  always_ff @(posedge clk) begin
    for (int user = 0; user < USERS; user++) begin
      if (fill_open && fill_count[3:0] == 4'(user)) begin
        fill_table[user] <= head_entry;
        fill_table[user].base <= fill_pointer[11:0];
        fill_table[user].headroom <= '0;
        fill_table[user].exponent <= '0;
      end else if (fill_user_done && open_index == 4'(user)) begin
        fill_table[user].headroom <= fill_user_headroom;
      end
    end
  end

  // fill set bookkeeping and closing
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= '0;
      fill_total <= '0;
      fill_closed <= 1'b0;
      fill_user_open <= 1'b0;
      fill_user_last <= 1'b0;
    end else if (swap) begin
      fill_count <= '0;
      fill_total <= '0;
      fill_closed <= 1'b0;
    end else begin
      if (fill_open) begin
        fill_count <= fill_count + 5'd1;
        fill_total <= fill_total + {1'b0, head_entry.length};
        fill_user_open <= 1'b1;
        fill_user_last <= queue_last[queue_read];
      end else if (fill_user_done) begin
        fill_user_open <= 1'b0;
        if (fill_user_last || fill_count[4])
          fill_closed <= 1'b1;
      end else if (!fill_user_open && head_valid && !head_fits) begin
        fill_closed <= 1'b1;
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointers[0] <= '0;
      fill_pointers[1] <= '0;
      drained_pointers[0] <= '0;
      drained_pointers[1] <= '0;
    end else begin
      if (fill_open)
        fill_pointers[fill_set] <= fill_pointer + {1'b0, head_entry.length};
      if (drain_user_done)
        drained_pointers[fill_set] <= fill_drained + {1'b0, drain_user_length};
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && queue_count[4]))
        else $error("descriptor pushed to a full queue");
      assert (!(fill_open && !fill_can_open))
        else $error("user opened without a grant");
      assert (!(fill_user_done && !fill_user_open))
        else $error("user completed while none is open");
      assert (!(swap && fill_user_open))
        else $error("swap with a user open in the fill set");
      assert (!(swap && kernel_exponent_write))
        else $error("exponent written during a swap");
      assert (fill_total <= 13'd4096)
        else $error("fill set holds more than 4096 samples");
    end
  end

endmodule
