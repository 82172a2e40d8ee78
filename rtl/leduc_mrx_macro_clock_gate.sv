// Integrated clock gate in front of an SRAM clock pin, SLVT x4
module leduc_mrx_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // A macro's clock pin weighs as much as a few dozen flops, hence the x4
  // cell. The macro is never part of a scan chain, so the test enable is tied
  // off and the macro keeps its functional enable in shift and capture.
  ICGx4_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

endmodule
