// Empty stand-in for the context SRAM macro: its enable is held off while scan_en is high, so shift never reads it
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 64'bx;
endmodule
