// Wrapper of one crossing FIFO macro (fakeregfile_128x64, registered read on read_clk)
module leduc_mrx_regfile_sram (
  input  logic write_clk,
  input  logic read_clk,
  input  logic test_hold,

  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,

  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data
);

  // each clock runs only in cycles with a write or a read of this macro
  logic gated_write_clk;
  logic gated_read_clk;

  leduc_mrx_macro_clock_gate write_clock_gate (
    .clk       (write_clk),
    .enable    (write_enable),
    .gated_clk (gated_write_clk)
  );

  leduc_mrx_macro_clock_gate read_clock_gate (
    .clk       (read_clk),
    .enable    (read_enable),
    .gated_clk (gated_read_clk)
  );

  fakeregfile_128x64 macro (
    .wclk(gated_write_clk),
    .rclk(gated_read_clk),
    .wen_in(write_enable && !test_hold),
    .ren_in(read_enable && !test_hold),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
