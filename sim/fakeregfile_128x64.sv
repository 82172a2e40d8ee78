// Behavioural model of the kit macro fakeregfile_128x64, with the pins of its LEF
module fakeregfile_128x64 (
  input  logic wclk,
  input  logic rclk,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [6:0] waddr_in,
  input  logic [6:0] raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // a mask bit of 1 writes its data bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // The Liberty times rdata_out from the rising edge of rclk only, with setup on raddr_in and
  // ren_in, so the read is registered: the word appears after an enabled edge and holds until the next.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
