// Output stream port

module output_port (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        logic_reset,

  // samples from the drain
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic [8:0]  sample_user,
  input  logic        sample_last,
  output logic        sample_ready,

  // AXI4-Stream master
  output logic [31:0] m_axis_tdata,
  output logic [8:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic [31:0] skid_data;
  logic [8:0]  skid_user;
  logic        skid_last;
  logic        skid_valid;
  logic        output_valid;
  logic        output_free;
  logic        sample_taken;

  // TREADY steers only the output and skid registers. The drain sees the
  // registered skid state, so no path runs from the port into the FIFO.
  assign output_free = ~output_valid | m_axis_tready;
  assign sample_ready = ~skid_valid;
  assign sample_taken = sample_valid & sample_ready;

  // The valid register drives the port alone, with a copy for the logic here,
  // because the port leaves little of the cycle after its output delay.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axis_tvalid <= 1'b0;
      output_valid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= (skid_valid | sample_taken) & ~logic_reset;
      output_valid <= (skid_valid | sample_taken) & ~logic_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tuser <= skid_user;
      end else begin
        m_axis_tdata <= sample_data;
        m_axis_tuser <= sample_user;
      end
    end
  end

  // TLAST is known from reset on, so the four-state check holds for it too
  always_ff @(posedge clk) begin
    if (port_reset)
      m_axis_tlast <= 1'b0;
    else if (output_free && skid_valid)
      m_axis_tlast <= skid_last;
    else if (output_free)
      m_axis_tlast <= sample_taken & sample_last;
  end

  // park a sample that arrives while the output register is held
  always_ff @(posedge clk) begin
    if (logic_reset)
      skid_valid <= 1'b0;
    else if (output_free)
      skid_valid <= 1'b0;
    else if (sample_taken)
      skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (sample_taken && !output_free) begin
      skid_data <= sample_data;
      skid_user <= sample_user;
      skid_last <= sample_last;
    end
  end

endmodule
