// Ester-DFT top

module ester_dft
  import ester_dft_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [8:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [1:0]  trace_read_issue,
  output logic [7:0]  trace_read_bank,
  output logic [1:0]  trace_read_return,
  output logic [1:0]  trace_write_issue,
  output logic [7:0]  trace_write_bank,
  output logic [15:0] trace_bank_write,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_port_reset;
  logic core_reset;
  logic apb_port_reset;
  logic apb_reset;

  // Each domain's reset state is passed to the other only in functional mode.
  // In scan shift the resets bypass their synchronizers and the flags are
  // unused, so holding them off keeps the reset ports out of the crossings.
  logic core_reset_flag;
  logic apb_reset_flag;

  assign core_reset_flag = core_port_reset & ~scan_mode;
  assign apb_reset_flag = apb_port_reset & ~scan_mode;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (scan_mode),
    .port_reset  (core_port_reset),
    .logic_reset (core_reset)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n     (presetn),
    .scan_mode   (scan_mode),
    .port_reset  (apb_port_reset),
    .logic_reset (apb_reset)
  );

  // APB crossing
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
    .core_port_reset (core_reset_flag),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // register file
  logic                push_valid;
  user_entry_t         push_entry;
  logic                push_last;
  logic [4:0]          queue_count;
  logic                kernel_busy;
  logic                fill_busy;
  logic                drain_busy;
  logic                kernel_set;
  logic [4:0]          kernel_user_count;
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
    .apb_port_reset    (apb_reset_flag),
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
    .fill_busy         (fill_busy),
    .drain_busy        (drain_busy),
    .kernel_set        (kernel_set),
    .kernel_user_count (kernel_user_count),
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

  // sets and user tables
  logic         head_valid;
  user_entry_t  head_entry;
  logic         fill_can_open;
  logic         fill_open;
  logic [12:0]  fill_pointer;
  logic [12:0]  fill_drained;
  logic         fill_user_done;
  logic [14:0]  fill_user_headroom;
  logic         kernel_start;
  logic [3:0]   kernel_read_index;
  user_entry_t  kernel_read_entry;
  logic         kernel_exponent_write;
  logic [3:0]   kernel_exponent_index;
  logic [4:0]   kernel_exponent;
  logic         kernel_done;
  logic         drain_start;
  logic [4:0]   drain_user_count;
  logic [3:0]   drain_read_index;
  user_entry_t  drain_read_entry;
  logic         drain_user_done;
  logic [11:0]  drain_user_length;

  set_manager u_sets (
    .clk                   (clk),
    .rst                   (core_reset),
    .push_valid            (push_valid),
    .push_entry            (push_entry),
    .push_last             (push_last),
    .queue_count           (queue_count),
    .head_valid            (head_valid),
    .head_entry            (head_entry),
    .fill_can_open         (fill_can_open),
    .fill_open             (fill_open),
    .fill_pointer          (fill_pointer),
    .fill_drained          (fill_drained),
    .fill_user_done        (fill_user_done),
    .fill_user_headroom    (fill_user_headroom),
    .kernel_set            (kernel_set),
    .kernel_start          (kernel_start),
    .kernel_user_count     (kernel_user_count),
    .kernel_read_index     (kernel_read_index),
    .kernel_read_entry     (kernel_read_entry),
    .kernel_exponent_write (kernel_exponent_write),
    .kernel_exponent_index (kernel_exponent_index),
    .kernel_exponent       (kernel_exponent),
    .kernel_done           (kernel_done),
    .kernel_busy           (kernel_busy),
    .drain_start           (drain_start),
    .drain_user_count      (drain_user_count),
    .drain_read_index      (drain_read_index),
    .drain_read_entry      (drain_read_entry),
    .drain_user_done       (drain_user_done),
    .drain_user_length     (drain_user_length),
    .drain_busy            (drain_busy)
  );

  // input stream and fill
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_tag;
  logic        beat_last;
  logic        beat_take;
  logic        fill_ready;

  input_port u_input_port (
    .clk           (clk),
    .port_reset    (core_port_reset),
    .logic_reset   (core_reset),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .fill_ready    (fill_ready)
  );

  logic                 fill_valid;
  logic [WORD_BITS-1:0] fill_word;
  logic [63:0]          fill_data;

  fill_controller u_fill (
    .clk           (clk),
    .rst           (core_reset),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .fill_ready    (fill_ready),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .can_open      (fill_can_open),
    .fill_open     (fill_open),
    .fill_pointer  (fill_pointer),
    .fill_drained  (fill_drained),
    .user_done     (fill_user_done),
    .user_headroom (fill_user_headroom),
    .user_open     (fill_busy),
    .fill_valid    (fill_valid),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .early_user    (early_user),
    .late_user     (late_user),
    .late_beat     (late_beat),
    .mismatch_beat (mismatch_beat),
    .resync_beat   (resync_beat)
  );

  // drain and output stream
  logic                 drain_valid;
  logic [WORD_BITS-1:0] drain_word;
  logic [3:0]           drain_tag;
  logic                 drain_stall;
  logic                 drain_read_valid;
  logic [63:0]          drain_read_data;
  logic [3:0]           drain_read_tag;
  logic                 sample_valid;
  logic [31:0]          sample_data;
  logic [8:0]           sample_user;
  logic                 sample_last;
  logic                 sample_ready;

  drain_controller u_drain (
    .clk               (clk),
    .rst               (core_reset),
    .drain_start       (drain_start),
    .drain_user_count  (drain_user_count),
    .drain_read_index  (drain_read_index),
    .drain_read_entry  (drain_read_entry),
    .drain_user_done   (drain_user_done),
    .drain_user_length (drain_user_length),
    .drain_busy        (drain_busy),
    .drain_valid       (drain_valid),
    .drain_word        (drain_word),
    .drain_tag         (drain_tag),
    .drain_stall       (drain_stall),
    .drain_read_valid  (drain_read_valid),
    .drain_read_data   (drain_read_data),
    .drain_read_tag    (drain_read_tag),
    .out_valid         (sample_valid),
    .out_data          (sample_data),
    .out_user          (sample_user),
    .out_last          (sample_last),
    .out_ready         (sample_ready)
  );

  output_port u_output_port (
    .clk           (clk),
    .port_reset    (core_port_reset),
    .logic_reset   (core_reset),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_user   (sample_user),
    .sample_last   (sample_last),
    .sample_ready  (sample_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // kernel
  logic [PAIRS-1:0]                read_valid;
  logic [PAIRS-1:0][WORD_BITS-1:0] read_word;
  kernel_token_t [PAIRS-1:0]       read_token;
  logic                            read_stall;
  logic [PAIRS-1:0]                read_leave;
  logic [PAIRS-1:0]                twiddle_valid;
  logic [PAIRS-1:0][1:0]           twiddle_table;
  logic [PAIRS-1:0][9:0]           twiddle_exponent;
  logic [PAIRS-1:0]                write_valid;
  logic [PAIRS-1:0][63:0]          write_word;
  kernel_token_t [PAIRS-1:0]       write_token;
  logic [PAIRS-1:0]                pair_active;
  logic                            twiddle_active;

  kernel_sequencer u_sequencer (
    .clk                   (clk),
    .rst                   (core_reset),
    .kernel_start          (kernel_start),
    .kernel_user_count     (kernel_user_count),
    .kernel_read_index     (kernel_read_index),
    .kernel_read_entry     (kernel_read_entry),
    .kernel_exponent_write (kernel_exponent_write),
    .kernel_exponent_index (kernel_exponent_index),
    .kernel_exponent       (kernel_exponent),
    .kernel_done           (kernel_done),
    .read_valid            (read_valid),
    .read_word             (read_word),
    .read_token            (read_token),
    .read_stall            (read_stall),
    .twiddle_valid         (twiddle_valid),
    .twiddle_table         (twiddle_table),
    .twiddle_exponent      (twiddle_exponent),
    .write_valid           (write_valid),
    .write_word            (write_word),
    .write_token           (write_token),
    .pair_active           (pair_active),
    .twiddle_active        (twiddle_active)
  );

  // data banks
  logic [DATA_BANKS-1:0]               bank_enable;
  logic [DATA_BANKS-1:0]               bank_write;
  logic [DATA_BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [DATA_BANKS-1:0][63:0]         bank_write_data;
  logic [DATA_BANKS-1:0][63:0]         bank_read_data;
  logic [DATA_BANKS-1:0]               bank_word_taken;
  logic [PAIRS-1:0]                    lane_read_valid;
  logic [PAIRS-1:0][63:0]              lane_read_word;
  kernel_token_t [PAIRS-1:0]           lane_read_token;

  crossbar u_crossbar (
    .clk              (clk),
    .rst              (core_reset),
    .kernel_set       (kernel_set),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_token       (read_token),
    .read_stall       (read_stall),
    .read_leave       (read_leave),
    .lane_read_valid  (lane_read_valid),
    .lane_read_word   (lane_read_word),
    .lane_read_token  (lane_read_token),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_token      (write_token),
    .fill_valid       (fill_valid),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .drain_valid      (drain_valid),
    .drain_word       (drain_word),
    .drain_tag        (drain_tag),
    .drain_stall      (drain_stall),
    .drain_read_valid (drain_read_valid),
    .drain_read_data  (drain_read_data),
    .drain_read_tag   (drain_read_tag),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  sram_bank u_data_bank_0 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .row        (bank_row[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0]),
    .word_taken (bank_word_taken[0])
  );

  sram_bank u_data_bank_1 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .row        (bank_row[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1]),
    .word_taken (bank_word_taken[1])
  );

  sram_bank u_data_bank_2 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .row        (bank_row[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2]),
    .word_taken (bank_word_taken[2])
  );

  sram_bank u_data_bank_3 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .row        (bank_row[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3]),
    .word_taken (bank_word_taken[3])
  );

  sram_bank u_data_bank_4 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .row        (bank_row[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4]),
    .word_taken (bank_word_taken[4])
  );

  sram_bank u_data_bank_5 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .row        (bank_row[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5]),
    .word_taken (bank_word_taken[5])
  );

  sram_bank u_data_bank_6 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .row        (bank_row[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6]),
    .word_taken (bank_word_taken[6])
  );

  sram_bank u_data_bank_7 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .row        (bank_row[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7]),
    .word_taken (bank_word_taken[7])
  );

  sram_bank u_data_bank_8 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[8]),
    .write      (bank_write[8]),
    .row        (bank_row[8]),
    .write_data (bank_write_data[8]),
    .read_data  (bank_read_data[8]),
    .word_taken (bank_word_taken[8])
  );

  sram_bank u_data_bank_9 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[9]),
    .write      (bank_write[9]),
    .row        (bank_row[9]),
    .write_data (bank_write_data[9]),
    .read_data  (bank_read_data[9]),
    .word_taken (bank_word_taken[9])
  );

  sram_bank u_data_bank_10 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[10]),
    .write      (bank_write[10]),
    .row        (bank_row[10]),
    .write_data (bank_write_data[10]),
    .read_data  (bank_read_data[10]),
    .word_taken (bank_word_taken[10])
  );

  sram_bank u_data_bank_11 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[11]),
    .write      (bank_write[11]),
    .row        (bank_row[11]),
    .write_data (bank_write_data[11]),
    .read_data  (bank_read_data[11]),
    .word_taken (bank_word_taken[11])
  );

  sram_bank u_data_bank_12 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[12]),
    .write      (bank_write[12]),
    .row        (bank_row[12]),
    .write_data (bank_write_data[12]),
    .read_data  (bank_read_data[12]),
    .word_taken (bank_word_taken[12])
  );

  sram_bank u_data_bank_13 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[13]),
    .write      (bank_write[13]),
    .row        (bank_row[13]),
    .write_data (bank_write_data[13]),
    .read_data  (bank_read_data[13]),
    .word_taken (bank_word_taken[13])
  );

  sram_bank u_data_bank_14 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[14]),
    .write      (bank_write[14]),
    .row        (bank_row[14]),
    .write_data (bank_write_data[14]),
    .read_data  (bank_read_data[14]),
    .word_taken (bank_word_taken[14])
  );

  sram_bank u_data_bank_15 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (bank_enable[15]),
    .write      (bank_write[15]),
    .row        (bank_row[15]),
    .write_data (bank_write_data[15]),
    .read_data  (bank_read_data[15]),
    .word_taken (bank_word_taken[15])
  );

  // lane pairs, each on its own gated clock
  logic [PAIRS-1:0] pair_clock;
  logic [PAIRS-1:0] pair_input_valid;
  twiddle_t [PAIRS-1:0] twiddle;

  clock_gate u_pair_clock_gate_0 (
    .clk         (clk),
    .enable      (pair_active[0] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clock[0])
  );

  clock_gate u_pair_clock_gate_1 (
    .clk         (clk),
    .enable      (pair_active[1] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clock[1])
  );

  lane_pair u_lane_pair_0 (
    .clk         (pair_clock[0]),
    .rst         (core_reset),
    .in_valid    (lane_read_valid[0]),
    .in_word     (lane_read_word[0]),
    .in_token    (lane_read_token[0]),
    .in_twiddle  (twiddle[0]),
    .out_valid   (write_valid[0]),
    .out_word    (write_word[0]),
    .out_token   (write_token[0]),
    .input_valid (pair_input_valid[0])
  );

  lane_pair u_lane_pair_1 (
    .clk         (pair_clock[1]),
    .rst         (core_reset),
    .in_valid    (lane_read_valid[1]),
    .in_word     (lane_read_word[1]),
    .in_token    (lane_read_token[1]),
    .in_twiddle  (twiddle[1]),
    .out_valid   (write_valid[1]),
    .out_word    (write_word[1]),
    .out_token   (write_token[1]),
    .input_valid (pair_input_valid[1])
  );

  // twiddle unit and its banks
  logic                                   twiddle_clock;
  logic [TWIDDLE_BANKS-1:0]               twiddle_bank_enable;
  logic [TWIDDLE_BANKS-1:0]               twiddle_bank_write;
  logic [TWIDDLE_BANKS-1:0][ROW_BITS-1:0] twiddle_bank_row;
  logic [TWIDDLE_BANKS-1:0][63:0]         twiddle_bank_write_data;
  logic [TWIDDLE_BANKS-1:0][63:0]         twiddle_bank_read_data;

  clock_gate u_twiddle_clock_gate (
    .clk         (clk),
    .enable      (twiddle_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clock)
  );

  twiddle_unit u_twiddle_unit (
    .clk              (twiddle_clock),
    .rst              (core_reset),
    .request_valid    (twiddle_valid),
    .request_table    (twiddle_table),
    .request_exponent (twiddle_exponent),
    .twiddle          (twiddle),
    .load_valid       (load_valid),
    .load_bank        (load_bank),
    .load_row         (load_row),
    .load_data        (load_data),
    .bank_enable      (twiddle_bank_enable),
    .bank_write       (twiddle_bank_write),
    .bank_row         (twiddle_bank_row),
    .bank_write_data  (twiddle_bank_write_data),
    .bank_read_data   (twiddle_bank_read_data)
  );

  sram_bank u_twiddle_bank_0 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (twiddle_bank_enable[0]),
    .write      (twiddle_bank_write[0]),
    .row        (twiddle_bank_row[0]),
    .write_data (twiddle_bank_write_data[0]),
    .read_data  (twiddle_bank_read_data[0]),
    .word_taken ()
  );

  sram_bank u_twiddle_bank_1 (
    .clk        (clk),
    .rst        (core_reset),
    .enable     (twiddle_bank_enable[1]),
    .write      (twiddle_bank_write[1]),
    .row        (twiddle_bank_row[1]),
    .write_data (twiddle_bank_write_data[1]),
    .read_data  (twiddle_bank_read_data[1]),
    .word_taken ()
  );

  // bank trace registers, one cycle behind their events
  // A bank field is 0 in the cycles without its event, so that the outputs stay known.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      trace_read_issue <= '0;
      trace_read_bank <= '0;
      trace_read_return <= '0;
      trace_write_issue <= '0;
      trace_write_bank <= '0;
      trace_bank_write <= '0;
    end else begin
      trace_read_issue <= read_leave;
      trace_read_return <= pair_input_valid;
      trace_write_issue <= write_valid;
      trace_bank_write <= bank_word_taken;
      for (int pair = 0; pair < PAIRS; pair++) begin
        trace_read_bank[4*pair +: 4] <= read_leave[pair] ? {kernel_set, bank_of(read_word[pair])} : 4'd0;
        trace_write_bank[4*pair +: 4] <= write_valid[pair] ? {kernel_set, bank_of(write_token[pair].word)} : 4'd0;
      end
    end
  end

endmodule
