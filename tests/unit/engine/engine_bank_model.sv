// Data bank model for the engine bench

module engine_bank_model (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_row;
  logic [63:0] request_data;
  logic [63:0] memory [256];

  // request register, as in the bank wrapper
  always_ff @(posedge clk) begin
    if (rst) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= enable;
      request_write <= write;
    end
    request_row <= row;
    request_data <= write_data;
  end

  // macro: a read returns the old word, and the output is unknown after an idle cycle
  always_ff @(posedge clk) begin
    if (request_enable) begin
      if (request_write) begin
        memory[request_row] <= request_data;
      end
      read_data <= memory[request_row];
    end else begin
      read_data <= 'x;
    end
  end

endmodule
