// Write-back register for an evicted context
//
// The evicted entry moves here as the new word is installed in its place, and we write it to the
// store in the first cycle its bank is not busy, so a fill and a victim in one bank cost no extra
// cycle. A fabric-reset sweep sets the abort bit of a word still waiting here.
module leduc_mrx_victim_register (
  input  logic         clk,
  input  logic         rst,

  input  logic         load,
  input  logic [9:0]   load_conn,
  input  logic [127:0] load_data,
  input  logic         abort_set,

  input  logic [3:0]   bank_busy,
  output logic         write_en,
  output logic [9:0]   write_conn,
  output logic [127:0] write_data
);

  // abort is context bit 120
  localparam logic [127:0] ABORT_BIT = 128'd1 << 120;

  logic         pending;
  logic [9:0]   conn;
  logic [127:0] word;

  assign write_en = pending && !bank_busy[conn[1:0]];
  assign write_conn = conn;
  assign write_data = word;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (load) begin
      pending <= 1'b1;
    end else if (write_en) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      conn <= load_conn;
      word <= load_data;
    end else if (abort_set) begin
      word <= word | ABORT_BIT;
    end
  end

endmodule
