// APB bus of the testbench

`timescale 1ns/1ps

interface apb_bus (input logic pclk, input logic presetn);

  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // the APB side is out of reset and may start an access
  logic usable = 1'b0;

endinterface
