// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic port_reset,
  output logic logic_reset
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  // sample the raw reset as data, so both edges are synchronized
  always_ff @(posedge clk) begin
    stage_1 <= ~reset_n;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  // Port registers enter reset one cycle before the logic behind them and
  // leave it together with that logic, so no port transfers while it is reset.
  always_comb begin
    if (scan_mode) begin
      port_reset = ~reset_n;
      logic_reset = ~reset_n;
    end else begin
      port_reset = stage_2 | stage_3;
      logic_reset = stage_3;
    end
  end

endmodule
