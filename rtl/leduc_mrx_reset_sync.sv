// Reset synchroniser of one clock domain, bypassed in test mode
module leduc_mrx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  leduc_mrx_synchronizer #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  // In test mode the tester drives the reset pin directly, so ATPG sees
  // a controllable reset and no synchroniser delay.
  assign rst = scan_mode ? !rst_n : !released;

endmodule
