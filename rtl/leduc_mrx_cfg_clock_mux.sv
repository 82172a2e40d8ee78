// Register-port clock, replaced by the tester clock in test mode
module leduc_mrx_cfg_clock_mux (
  input  logic clk_cfg,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  // scan_mode is static, so a plain select needs no glitch protection
  assign clk = scan_mode ? scan_clk : clk_cfg;

endmodule
