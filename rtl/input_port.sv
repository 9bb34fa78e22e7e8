// Input stream port

module input_port (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        logic_reset,

  // AXI4-Stream slave
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // beats to the fill
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [3:0]  beat_tag,
  output logic        beat_last,
  input  logic        beat_take,
  input  logic        fill_ready
);

  // port registers, with no logic in front of them
  logic [31:0] port_data;
  logic [3:0]  port_tag;
  logic        port_last;
  logic        port_valid;
  logic        port_ready;
  logic        ready_copy;

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_tag <= s_axis_tuser;
    port_last <= s_axis_tlast;
    port_valid <= s_axis_tvalid;
    port_ready <= ready_copy;
  end

  // a beat was transferred at the last edge
  logic port_beat;

  assign port_beat = port_valid & port_ready & ~logic_reset;

  // two-entry skid buffer behind the port registers
  logic [31:0] skid_data [2];
  logic [3:0]  skid_tag [2];
  logic        skid_last [2];
  logic [1:0]  skid_count;

  // the fill sees the oldest beat
  always_comb begin
    if (skid_count != 2'd0) begin
      beat_valid = 1'b1;
      beat_data = skid_data[0];
      beat_tag = skid_tag[0];
      beat_last = skid_last[0];
    end else begin
      beat_valid = port_beat;
      beat_data = port_data;
      beat_tag = port_tag;
      beat_last = port_last;
    end
  end

  // keep the port beat unless the fill takes it straight from the port
  logic store;
  logic shift;
  logic [1:0] store_slot;

  assign shift = beat_take & (skid_count != 2'd0);
  assign store = port_beat & ~(beat_take & (skid_count == 2'd0));
  assign store_slot = skid_count - {1'b0, shift};

  always_ff @(posedge clk) begin
    if (logic_reset)
      skid_count <= '0;
    else
      skid_count <= skid_count + {1'b0, store} - {1'b0, shift};
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      skid_data[0] <= skid_data[1];
      skid_tag[0] <= skid_tag[1];
      skid_last[0] <= skid_last[1];
    end
    if (store) begin
      skid_data[store_slot[0]] <= port_data;
      skid_tag[store_slot[0]] <= port_tag;
      skid_last[store_slot[0]] <= port_last;
    end
  end

  // Ready is a register, so a beat may still arrive in the cycle after it
  // falls. Count that beat and the one in the port register against the space.
  logic [2:0] held_beats;

  assign held_beats = {1'b0, skid_count} + {2'd0, port_beat} + {2'd0, ready_copy} - {2'd0, beat_take};

  // The ready register drives the port alone, with a copy for the logic here,
  // because the port leaves little of the cycle after its output delay.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      s_axis_tready <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      s_axis_tready <= fill_ready & (held_beats <= 3'd2);
      ready_copy <= fill_ready & (held_beats <= 3'd2);
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(store && skid_count == 2'd2 && !shift))
        else $error("input skid buffer overflow");
      assert (!(beat_take && !beat_valid))
        else $error("fill took a beat that is not there");
    end
  end

endmodule
