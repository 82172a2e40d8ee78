// Context store macro wrapper (fakeram_256x64)
module leduc_mrx_context_sram (
  input  logic        clk,
  input  logic        test_hold,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // no access while scan shifts through the surrounding flops
  logic enable;
  assign enable = ce_in & ~test_hold;

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
