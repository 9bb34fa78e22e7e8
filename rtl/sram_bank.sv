// SRAM bank with its request register

module sram_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        word_taken
);

  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_row;
  logic [63:0] request_data;

  // request register beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= enable;
      request_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= row;
    request_data <= write_data;
  end

  // the macro takes the word at the edge that ends this cycle
  assign word_taken = request_enable & request_write;

  fakeram_256x64 u_sram (
    .rd_out  (read_data),
    .addr_in (request_row),
    .we_in   (request_write),
    .wd_in   (request_data),
    .clk     (clk),
    .ce_in   (request_enable)
  );

endmodule
