// Core register file

module core_registers
  import ester_dft_pkg::*;
(
  input  logic               clk,
  input  logic               port_reset,
  input  logic               logic_reset,

  // APB reset, from the APB domain
  input  logic               apb_port_reset,

  // request from the APB slave, held while request is high
  input  logic               request,
  input  logic               request_write,
  input  logic [9:0]         request_address,
  input  logic [31:0]        request_data,

  // response, held while acknowledge is high
  output logic               acknowledge,
  output logic [31:0]        response_data,
  output logic               response_error,

  // descriptor queue
  output logic               push_valid,
  output user_entry_t        push_entry,
  output logic               push_last,
  input  logic [4:0]         queue_count,

  // status
  input  logic               kernel_busy,
  input  logic               fill_busy,
  input  logic               drain_busy,
  input  logic               kernel_set,
  input  logic [4:0]         kernel_user_count,

  // fill events
  input  logic               early_user,
  input  logic               late_user,
  input  logic               late_beat,
  input  logic               mismatch_beat,
  input  logic               resync_beat,

  // twiddle loads
  output logic               load_valid,
  output logic               load_bank,
  output logic [ROW_BITS-1:0] load_row,
  output logic [63:0]        load_data
);

  // register offsets, in words
  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_STATUS = 10'd1;
  localparam logic [9:0] ADDRESS_ERROR = 10'd2;
  localparam logic [9:0] ADDRESS_DESCRIPTOR = 10'd3;
  localparam logic [9:0] ADDRESS_EARLY = 10'd4;
  localparam logic [9:0] ADDRESS_LATE = 10'd5;
  localparam logic [9:0] ADDRESS_MISMATCH = 10'd6;
  localparam logic [9:0] ADDRESS_DROPPED = 10'd7;
  localparam logic [9:0] ADDRESS_TW_ADDR = 10'd8;
  localparam logic [9:0] ADDRESS_TW_LOW = 10'd9;
  localparam logic [9:0] ADDRESS_TW_HIGH = 10'd10;

  localparam logic [31:0] IDENTIFIER = {16'hE5D0, 8'(LANES), 8'h01};

  logic        request_sync;
  logic        apb_in_reset;
  logic        executing;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_data;

  logic [6:0]  error_bits;
  logic [15:0] early_count;
  logic [15:0] late_count;
  logic [15:0] mismatch_count;
  logic [15:0] dropped_count;
  logic [8:0]  twiddle_address;
  logic [31:0] twiddle_low;

  bit_sync u_request_sync (
    .clk      (clk),
    .reset    (logic_reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  bit_sync u_apb_reset_sync (
    .clk      (clk),
    .reset    (logic_reset),
    .data_in  (apb_port_reset),
    .data_out (apb_in_reset)
  );

  // capture a new request once it is synchronized
  logic start;
  assign start = request_sync & ~acknowledge & ~executing & ~apb_in_reset;

  always_ff @(posedge clk) begin
    if (logic_reset)
      executing <= 1'b0;
    else
      executing <= start;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  // acknowledge, four-phase
  always_ff @(posedge clk) begin
    if (port_reset)
      acknowledge <= 1'b0;
    else if (executing)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // decode
  logic write_error;
  logic write_descriptor;
  logic write_twiddle_high;
  logic write_early;
  logic write_late;
  logic write_mismatch;
  logic write_dropped;
  logic write_twiddle_address;
  logic write_twiddle_low;
  logic address_known;

  assign address_known = held_address <= ADDRESS_TW_HIGH;
  assign write_error = executing & held_write & (held_address == ADDRESS_ERROR);
  assign write_descriptor = executing & held_write & (held_address == ADDRESS_DESCRIPTOR);
  assign write_early = executing & held_write & (held_address == ADDRESS_EARLY);
  assign write_late = executing & held_write & (held_address == ADDRESS_LATE);
  assign write_mismatch = executing & held_write & (held_address == ADDRESS_MISMATCH);
  assign write_dropped = executing & held_write & (held_address == ADDRESS_DROPPED);
  assign write_twiddle_address = executing & held_write & (held_address == ADDRESS_TW_ADDR);
  assign write_twiddle_low = executing & held_write & (held_address == ADDRESS_TW_LOW);
  assign write_twiddle_high = executing & held_write & (held_address == ADDRESS_TW_HIGH);

  // descriptor fields
  logic [3:0]  field_tag;
  logic [3:0]  field_a;
  logic [2:0]  field_b;
  logic [1:0]  field_c;
  logic        field_last;

  assign field_tag = held_data[3:0];
  assign field_a = held_data[7:4];
  assign field_b = held_data[10:8];
  assign field_c = held_data[13:12];
  assign field_last = held_data[16];

  // length from 12 x 3^b x 5^c, then the shift by a
  logic [11:0] odd_length;
  logic        odd_too_long;

  always_comb begin
    odd_too_long = 1'b0;
    case ({field_c, field_b})
      {2'd0, 3'd0}: odd_length = 12'd12;
      {2'd0, 3'd1}: odd_length = 12'd36;
      {2'd0, 3'd2}: odd_length = 12'd108;
      {2'd0, 3'd3}: odd_length = 12'd324;
      {2'd0, 3'd4}: odd_length = 12'd972;
      {2'd0, 3'd5}: odd_length = 12'd2916;
      {2'd1, 3'd0}: odd_length = 12'd60;
      {2'd1, 3'd1}: odd_length = 12'd180;
      {2'd1, 3'd2}: odd_length = 12'd540;
      {2'd1, 3'd3}: odd_length = 12'd1620;
      {2'd2, 3'd0}: odd_length = 12'd300;
      {2'd2, 3'd1}: odd_length = 12'd900;
      {2'd2, 3'd2}: odd_length = 12'd2700;
      {2'd3, 3'd0}: odd_length = 12'd1500;
      default: begin
        odd_length = 12'd0;
        odd_too_long = 1'b1;
      end
    endcase
  end

  logic [27:0] shifted_length;
  logic        length_valid;

  assign shifted_length = {16'd0, odd_length} << field_a;
  assign length_valid = ~odd_too_long & (field_a <= 4'd8) & (shifted_length <= 28'd3240);

  // descriptor push
  logic queue_full;
  logic descriptor_refused_length;
  logic descriptor_refused_full;

  assign queue_full = queue_count[4];
  assign descriptor_refused_length = write_descriptor & ~length_valid;
  assign descriptor_refused_full = write_descriptor & length_valid & queue_full;

  always_ff @(posedge clk) begin
    if (logic_reset)
      push_valid <= 1'b0;
    else
      push_valid <= write_descriptor & length_valid & ~queue_full;
  end

  always_ff @(posedge clk) begin
    push_entry.tag <= field_tag;
    push_entry.a <= field_a;
    push_entry.b <= field_b;
    push_entry.c <= field_c;
    push_entry.length <= shifted_length[11:0];
    push_entry.base <= '0;
    push_entry.headroom <= '0;
    push_entry.exponent <= '0;
    push_last <= field_last;
  end

  // twiddle write, refused while a transform runs
  logic twiddle_refused;
  logic twiddle_accepted;

  assign twiddle_refused = write_twiddle_high & kernel_busy;
  assign twiddle_accepted = write_twiddle_high & ~kernel_busy;

  always_ff @(posedge clk) begin
    if (logic_reset)
      load_valid <= 1'b0;
    else
      load_valid <= twiddle_accepted;
  end

  always_ff @(posedge clk) begin
    if (twiddle_accepted) begin
      load_bank <= twiddle_address[8];
      load_row <= twiddle_address[7:0];
      load_data <= {held_data, twiddle_low};
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      twiddle_address <= '0;
    else if (write_twiddle_address)
      twiddle_address <= held_data[8:0];
    else if (twiddle_accepted)
      twiddle_address[7:0] <= twiddle_address[7:0] + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      twiddle_low <= '0;
    else if (write_twiddle_low)
      twiddle_low <= held_data;
  end

  // sticky errors
  logic [6:0] error_events;

  assign error_events[0] = early_user;
  assign error_events[1] = late_beat;
  assign error_events[2] = mismatch_beat;
  assign error_events[3] = descriptor_refused_full;
  assign error_events[4] = twiddle_refused;
  assign error_events[5] = descriptor_refused_length;
  assign error_events[6] = resync_beat;

  always_ff @(posedge clk) begin
    if (logic_reset)
      error_bits <= '0;
    else if (write_error)
      error_bits <= (error_bits & ~held_data[6:0]) | error_events;
    else
      error_bits <= error_bits | error_events;
  end

  // saturating counters, cleared by a write
  always_ff @(posedge clk) begin
    if (logic_reset)
      early_count <= '0;
    else if (write_early)
      early_count <= {15'd0, early_user};
    else if (early_user && early_count != 16'hFFFF)
      early_count <= early_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      late_count <= '0;
    else if (write_late)
      late_count <= {15'd0, late_user};
    else if (late_user && late_count != 16'hFFFF)
      late_count <= late_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      mismatch_count <= '0;
    else if (write_mismatch)
      mismatch_count <= {15'd0, mismatch_beat};
    else if (mismatch_beat && mismatch_count != 16'hFFFF)
      mismatch_count <= mismatch_count + 16'd1;
  end

  logic dropped_beat;

  assign dropped_beat = late_beat | resync_beat;

  always_ff @(posedge clk) begin
    if (logic_reset)
      dropped_count <= '0;
    else if (write_dropped)
      dropped_count <= {15'd0, dropped_beat};
    else if (dropped_beat && dropped_count != 16'hFFFF)
      dropped_count <= dropped_count + 16'd1;
  end

  // read data
  logic [31:0] status_word;
  logic [31:0] read_word;

  always_comb begin
    status_word = '0;
    status_word[4:0] = queue_count;
    status_word[8] = kernel_busy;
    status_word[9] = fill_busy;
    status_word[10] = drain_busy;
    status_word[11] = kernel_set;
    status_word[20:16] = kernel_user_count;
  end

  always_comb begin
    case (held_address)
      ADDRESS_ID: read_word = IDENTIFIER;
      ADDRESS_STATUS: read_word = status_word;
      ADDRESS_ERROR: read_word = {25'd0, error_bits};
      ADDRESS_EARLY: read_word = {16'd0, early_count};
      ADDRESS_LATE: read_word = {16'd0, late_count};
      ADDRESS_MISMATCH: read_word = {16'd0, mismatch_count};
      ADDRESS_DROPPED: read_word = {16'd0, dropped_count};
      ADDRESS_TW_ADDR: read_word = {23'd0, twiddle_address};
      ADDRESS_TW_LOW: read_word = twiddle_low;
      default: read_word = '0;
    endcase
  end

  // response, held until the next request
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      response_data <= '0;
      response_error <= 1'b0;
    end else if (executing) begin
      response_data <= held_write ? 32'd0 : read_word;
      response_error <= ~address_known | descriptor_refused_length | descriptor_refused_full | twiddle_refused;
    end
  end

endmodule
