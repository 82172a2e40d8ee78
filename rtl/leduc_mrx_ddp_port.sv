// DDP port output register with a skid register behind it, clk_fab
//
// A presented beat is held until ddp_tready. The row source sees a registered ready, which falls
// once a row waits in the skid register, so ddp_tready reaches only the load of the output
// register and the skid flag. A beat can still follow every cycle.
module leduc_mrx_ddp_port (
  input  logic clk,
  input  logic rst,

  input  logic row_valid,
  output logic row_ready,
  input  logic [319:0] row_data,
  input  logic [4:0] row_keep,
  input  logic [4:0] row_desc,
  input  logic [4:0] row_last,
  input  logic row_discard,

  output logic ddp_tvalid,
  input  logic ddp_tready,
  output logic [319:0] ddp_tdata,
  output logic [4:0] ddp_tkeep,
  output logic [4:0] ddp_tdesc,
  output logic [4:0] ddp_tlast
);

  logic out_free;
  logic take;
  logic skid_valid;
  logic skid_valid_next;
  logic [319:0] skid_data;
  logic [4:0] skid_keep;
  logic [4:0] skid_desc;
  logic [4:0] skid_last;

  // A row waiting behind the presented beat was never presented, so a core reset seen by the read
  // side discards it like any unread row.
  logic skid_kept;

  assign out_free = !ddp_tvalid || ddp_tready;
  assign take = row_valid && row_ready && !row_discard;
  assign skid_kept = skid_valid && !row_discard;
  assign skid_valid_next = !out_free && (skid_kept || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      ddp_tvalid <= 1'b0;
      ddp_tkeep <= 5'd0;
      ddp_tdesc <= 5'd0;
      ddp_tlast <= 5'd0;
      skid_valid <= 1'b0;
      row_ready <= 1'b0;
    end else begin
      if (out_free) begin
        ddp_tvalid <= skid_kept || take;
        ddp_tkeep <= skid_kept ? skid_keep : take ? row_keep : 5'd0;
        ddp_tdesc <= skid_kept ? skid_desc : take ? row_desc : 5'd0;
        ddp_tlast <= skid_kept ? skid_last : take ? row_last : 5'd0;
      end
      skid_valid <= skid_valid_next;
      row_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      ddp_tdata <= skid_valid ? skid_data : row_data;
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      skid_data <= row_data;
      skid_keep <= row_keep;
      skid_desc <= row_desc;
      skid_last <= row_last;
    end
  end

endmodule
