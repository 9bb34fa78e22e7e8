// Fill controller

module fill_controller
  import ester_dft_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // beats from the input port
  input  logic                 beat_valid,
  input  logic [31:0]          beat_data,
  input  logic [3:0]           beat_tag,
  input  logic                 beat_last,
  output logic                 beat_take,
  output logic                 fill_ready,

  // set manager
  input  logic                 head_valid,
  input  user_entry_t          head_entry,
  input  logic                 can_open,
  output logic                 fill_open,
  input  logic [12:0]          fill_pointer,
  input  logic [12:0]          fill_drained,
  output logic                 user_done,
  output logic [14:0]          user_headroom,
  output logic                 user_open,

  // writes to the idle set
  output logic                 fill_valid,
  output logic [WORD_BITS-1:0] fill_word,
  output logic [63:0]          fill_data,

  // events for the register file
  output logic                 early_user,
  output logic                 late_user,
  output logic                 late_beat,
  output logic                 mismatch_beat,
  output logic                 resync_beat
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_OPEN,
    MODE_PAD,
    MODE_LATE
  } fill_mode_t;

  fill_mode_t  mode;
  logic        resync;
  logic [3:0]  user_tag;
  logic [11:0] last_index;
  logic [11:0] sample_index;
  logic [12:0] write_address;
  logic [31:0] low_sample;
  logic [14:0] headroom;
  logic [3:0]  late_tag;
  logic        late_seen;

  // magnitude of the sample, as the headroom word counts it
  logic [14:0] sample_magnitude;
  logic [14:0] real_magnitude;
  logic [14:0] imaginary_magnitude;

  assign real_magnitude = beat_data[15] ? ~beat_data[14:0] : beat_data[14:0];
  assign imaginary_magnitude = beat_data[31] ? ~beat_data[30:16] : beat_data[30:16];
  assign sample_magnitude = real_magnitude | imaginary_magnitude;

  // room ahead of the drained pointer
  logic [12:0] distance;
  logic        room;

  assign distance = write_address - fill_drained;
  assign room = ~distance[12];

  // next action
  logic open_user;
  logic take_low;
  logic take_high;
  logic pad_write;
  logic drop_late;
  logic drop_resync;
  logic word_done;
  logic user_end;

  always_comb begin
    open_user = 1'b0;
    take_low = 1'b0;
    take_high = 1'b0;
    pad_write = 1'b0;
    drop_late = 1'b0;
    drop_resync = 1'b0;
    case (mode)
      MODE_OPEN: begin
        if (beat_valid) begin
          if (!sample_index[0])
            take_low = 1'b1;
          else if (room)
            take_high = 1'b1;
        end
      end
      MODE_PAD: begin
        pad_write = room;
      end
      default: begin
        if (beat_valid) begin
          if (mode == MODE_LATE && beat_tag == late_tag)
            drop_late = 1'b1;
          else if (resync && head_valid && beat_tag != head_entry.tag)
            drop_resync = 1'b1;
          else if (can_open)
            open_user = 1'b1;
        end
      end
    endcase
  end

  assign word_done = take_high | pad_write;
  assign user_end = word_done & (sample_index[11:1] == last_index[11:1]);
  assign beat_take = open_user | take_low | take_high | drop_late | drop_resync;
  assign fill_open = open_user;

  // ready for the input port register
  always_comb begin
    case (mode)
      MODE_OPEN: fill_ready = room;
      MODE_PAD: fill_ready = 1'b0;
      MODE_LATE: fill_ready = 1'b1;
      default: fill_ready = resync ? head_valid : can_open;
    endcase
  end

  // mode
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      resync <= 1'b1;
    end else begin
      if (open_user) begin
        resync <= 1'b0;
        mode <= beat_last ? MODE_PAD : MODE_OPEN;
      end else if (take_low && beat_last) begin
        mode <= MODE_PAD;
      end else if (take_high) begin
        if (user_end)
          mode <= beat_last ? MODE_IDLE : MODE_LATE;
        else if (beat_last)
          mode <= MODE_PAD;
      end else if (pad_write && user_end) begin
        mode <= MODE_IDLE;
      end else if (drop_late && beat_last) begin
        mode <= MODE_IDLE;
      end
    end
  end

  // user state
  always_ff @(posedge clk) begin
    if (open_user) begin
      user_tag <= head_entry.tag;
      last_index <= head_entry.length - 12'd1;
      write_address <= fill_pointer;
    end else if (word_done) begin
      write_address <= write_address + 13'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (open_user) begin
      sample_index <= 12'd1;
      low_sample <= beat_data;
      headroom <= sample_magnitude;
    end else if (take_low) begin
      sample_index <= sample_index + 12'd1;
      low_sample <= beat_data;
      headroom <= headroom | sample_magnitude;
    end else if (take_high) begin
      sample_index <= sample_index + 12'd1;
      headroom <= headroom | sample_magnitude;
    end else if (pad_write) begin
      sample_index <= {sample_index[11:1], 1'b0} + 12'd2;
    end
  end

  // late beats are those with the tag of the user's last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      late_seen <= 1'b0;
    end else if (take_high && user_end) begin
      late_tag <= beat_tag;
      late_seen <= 1'b0;
    end else if (drop_late) begin
      late_seen <= 1'b1;
    end
  end

  // write register
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      user_done <= 1'b0;
    end else begin
      fill_valid <= word_done;
      user_done <= user_end;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      fill_word <= write_address[WORD_BITS:1];
      if (take_high)
        fill_data <= {beat_data, low_sample};
      else if (sample_index[0])
        fill_data <= {32'd0, low_sample};
      else
        fill_data <= 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (user_end)
      user_headroom <= take_high ? (headroom | sample_magnitude) : headroom;
  end

  assign user_open = (mode == MODE_OPEN) | (mode == MODE_PAD);

  // events
  logic user_mismatch;

  assign user_mismatch = open_user ? (beat_tag != head_entry.tag) : ((take_low | take_high) & (beat_tag != user_tag));

  always_ff @(posedge clk) begin
    if (rst) begin
      early_user <= 1'b0;
      late_user <= 1'b0;
      late_beat <= 1'b0;
      mismatch_beat <= 1'b0;
      resync_beat <= 1'b0;
    end else begin
      early_user <= beat_last & (open_user | take_low | (take_high & ~user_end));
      late_user <= drop_late & ~late_seen;
      late_beat <= drop_late;
      mismatch_beat <= user_mismatch;
      resync_beat <= drop_resync;
    end
  end

  // the fill never overtakes the drain
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_done && !room))
        else $error("fill write past the drained pointer");
      assert (!(open_user && fill_pointer[0]))
        else $error("user base is odd");
    end
  end

endmodule
