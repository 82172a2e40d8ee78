// Register port, clk_cfg side of the four-phase handshake
//
// We pass a request to the core as a level with its address, data, write flag and a one-bit tag held
// in registers that stay unchanged while the level is high. The tag toggles with every new request.
// The core's acknowledge level comes back through a synchroniser with the tag of the request that it
// served, and we take it only when that tag is the current one. We then capture the read data, raise
// cfg_ack and drop the level at once. The core waits long enough after its own reset for that drop to
// reach it. cfg_ack falls once cfg_req has fallen and the acknowledge is low again, so a new request
// never meets the tail of the last one.
module leduc_mrx_cfg_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request_level,
  output logic        request_tag,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic        acknowledge_tag,
  input  logic [31:0] acknowledge_rdata
);

  // port registers
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // acknowledge from the core
  logic acknowledged;

  leduc_mrx_synchronizer #(
    .WIDTH(1)
  ) ack_sync (
    .clk (clk),
    .d   (acknowledge_level),
    .q   (acknowledged)
  );

  // handshake
  logic start;
  logic served;

  assign start = !request_level && req_q && !acknowledged && !cfg_ack;

  // An acknowledge with another tag belongs to a request served before a core reset, and is ignored.
  assign served = request_level && acknowledged && acknowledge_tag == request_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_level <= 1'b0;
      request_tag <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
        request_tag <= !request_tag;
      end else if (served || !req_q) begin
        request_level <= 1'b0;
      end

      if (served) begin
        cfg_ack <= 1'b1;
      end else if (!req_q && !acknowledged) begin
        cfg_ack <= 1'b0;
      end

      if (served) begin
        cfg_rdata <= acknowledge_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= write_q;
      request_addr <= addr_q;
      request_wdata <= wdata_q;
    end
  end

endmodule
