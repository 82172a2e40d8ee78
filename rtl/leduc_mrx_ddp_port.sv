// DDP port output register, clk_fab: a presented beat is held until ddp_tready
module leduc_mrx_ddp_port (
  input  logic clk,
  input  logic rst,

  input  logic row_valid,
  output logic row_ready,
  input  logic [319:0] row_data,
  input  logic [4:0] row_keep,
  input  logic [4:0] row_desc,
  input  logic [4:0] row_last,

  output logic ddp_tvalid,
  input  logic ddp_tready,
  output logic [319:0] ddp_tdata,
  output logic [4:0] ddp_tkeep,
  output logic [4:0] ddp_tdesc,
  output logic [4:0] ddp_tlast
);

  // ddp_tready only selects the hold path of these registers, so a beat can follow every cycle
  assign row_ready = !ddp_tvalid || ddp_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ddp_tvalid <= 1'b0;
      ddp_tkeep <= 5'd0;
      ddp_tdesc <= 5'd0;
      ddp_tlast <= 5'd0;
    end else if (row_ready) begin
      ddp_tvalid <= row_valid;
      ddp_tkeep <= row_valid ? row_keep : 5'd0;
      ddp_tdesc <= row_valid ? row_desc : 5'd0;
      ddp_tlast <= row_valid ? row_last : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready && row_valid) begin
      ddp_tdata <= row_data;
    end
  end

endmodule
