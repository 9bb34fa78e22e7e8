// APB slave

module apb_slave (
  input  logic        pclk,
  input  logic        port_reset,
  input  logic        logic_reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core reset, from the core domain
  input  logic        core_port_reset,

  // request to the core, held while request is high
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,

  // response from the core, held while acknowledge is high
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic core_in_reset;
  logic acknowledge_sync;
  logic access;

  bit_sync u_core_reset_sync (
    .clk      (pclk),
    .reset    (logic_reset),
    .data_in  (core_port_reset),
    .data_out (core_in_reset)
  );

  bit_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset    (logic_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // access phase not yet answered
  assign access = apb_psel & apb_penable & ~apb_pready;

  // request, four-phase
  always_ff @(posedge pclk) begin
    if (logic_reset) begin
      request <= 1'b0;
    end else if (request) begin
      if (acknowledge_sync)
        request <= 1'b0;
    end else if (access && !core_in_reset && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // hold the access while the request is high
  always_ff @(posedge pclk) begin
    if (logic_reset) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (access && !request && !core_in_reset && !acknowledge_sync) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_data <= apb_pwdata;
    end
  end

  // ready
  always_ff @(posedge pclk) begin
    if (port_reset) begin
      apb_pready <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
    end else if (request && acknowledge_sync) begin
      apb_pready <= 1'b1;
    end else if (access && !request && core_in_reset) begin
      apb_pready <= 1'b1;
    end
  end

  // Take the response only after the acknowledge is synchronized, because the
  // core holds it stable from its acknowledge until the request falls.
  always_ff @(posedge pclk) begin
    if (logic_reset) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (request && acknowledge_sync) begin
      apb_prdata <= response_data;
      apb_pslverr <= response_error;
    end else if (access && !request && core_in_reset) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b1;
    end
  end

endmodule
