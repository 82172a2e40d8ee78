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

  // The kit's view charges a full clock event on every edge, enabled or not,
  // so the clock stops in every cycle without an access.
  logic gated_clk;

  leduc_mrx_macro_clock_gate clock_gate (
    .clk       (clk),
    .enable    (ce_in),
    .gated_clk (gated_clk)
  );

  fakeram_256x64 macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
