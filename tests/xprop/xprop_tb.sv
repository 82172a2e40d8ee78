// Four-state reset test: no control output is unknown after reset
`timescale 1ns / 1ps

module xprop_tb;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         rst_cfg_n = 1'b0;

  // Data is unknown whenever its valid or request is low. The test pins
  // are in functional mode, with the capture select and the chain inputs
  // unknown, since functional mode reads neither.
  logic         in_tvalid = 1'b0;
  logic [255:0] in_tdata = 'x;
  logic         in_tlast = 1'bx;
  logic [9:0]   in_conn = 'x;
  logic [31:0]  in_seq = 'x;
  logic [5:0]   in_count = 'x;
  logic         ddp_tready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'bx;
  logic [7:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;

  wire          in_tready;
  wire          ddp_tvalid;
  wire  [319:0] ddp_tdata;
  wire  [4:0]   ddp_tkeep;
  wire  [4:0]   ddp_tdesc;
  wire  [4:0]   ddp_tlast;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  always #0.5 clk_core = !clk_core;
  always #0.4545 clk_fab = !clk_fab;
  always #5 clk_cfg = !clk_cfg;

  leduc_mrx dut (
    .clk_core     (clk_core),
    .clk_fab      (clk_fab),
    .clk_cfg      (clk_cfg),
    .scan_clk     (1'b0),
    .rst_core_n   (rst_core_n),
    .rst_fab_n    (rst_fab_n),
    .rst_cfg_n    (rst_cfg_n),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .in_tdata     (in_tdata),
    .in_tlast     (in_tlast),
    .in_conn      (in_conn),
    .in_seq       (in_seq),
    .in_count     (in_count),
    .ddp_tvalid   (ddp_tvalid),
    .ddp_tready   (ddp_tready),
    .ddp_tdata    (ddp_tdata),
    .ddp_tkeep    (ddp_tkeep),
    .ddp_tdesc    (ddp_tdesc),
    .ddp_tlast    (ddp_tlast),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_occ_sel (1'bx),
    .scan_in      (16'bx),
    .scan_out     (scan_out)
  );

  // The DDP layer's ready moves freely, so a held beat would be taken
  int ready_seed = 32'h0dd9_0001;

  always @(negedge clk_fab) begin
    ddp_tready <= $random(ready_seed);
  end

  // Control outputs, sampled away from their clock's rising edge
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  string phase = "power-up";

  task automatic sample(input string name, input logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("%t  %s: %s is %0b", $realtime, phase, name, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample("in_tready", 16'(in_tready));
      sample("scan_out", scan_out);
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      sample("ddp_tvalid", 16'(ddp_tvalid));
      sample("ddp_tkeep", 16'(ddp_tkeep));
      sample("ddp_tdesc", 16'(ddp_tdesc));
      sample("ddp_tlast", 16'(ddp_tlast));
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      sample("cfg_ack", 16'(cfg_ack));
    end
  end

  // One register read of the ID, to move the handshake once
  task automatic read_id();
    @(negedge clk_cfg);
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_req = 1'b1;
    for (int cycle = 0; cycle < 200 && cfg_ack !== 1'b1; cycle++) begin
      @(negedge clk_cfg);
    end
    if (cfg_ack !== 1'b1) begin
      $display("%t  %s: no cfg_ack for a read of ID", $realtime, phase);
      unknown++;
    end else if (cfg_rdata !== 32'h4D52_5801) begin
      $display("%t  %s: ID read as %h", $realtime, phase, cfg_rdata);
      unknown++;
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    for (int cycle = 0; cycle < 200 && cfg_ack !== 1'b0; cycle++) begin
      @(negedge clk_cfg);
    end
  endtask

  // A reset pin is held low for at least 16 cycles of its clock, and the
  // core reset is followed by the 256-cycle context sweep.
  initial begin
    #200 rst_cfg_n = 1'b1;
    #20 rst_core_n = 1'b1;
    #20 rst_fab_n = 1'b1;
    #100 checking = 1'b1;
    #600;
    read_id();

    phase = "core reset";
    rst_core_n = 1'b0;
    #40 rst_core_n = 1'b1;
    #600;
    read_id();

    phase = "fabric reset";
    rst_fab_n = 1'b0;
    #40 rst_fab_n = 1'b1;
    #800;
    read_id();

    phase = "cfg reset";
    rst_cfg_n = 1'b0;
    #200 rst_cfg_n = 1'b1;
    #200;
    read_id();

    if (unknown != 0 || samples == 0) begin
      $display("XPROP FAIL: %0d of %0d samples unknown or wrong", unknown, samples);
      $fatal(1);
    end
    $display("XPROP PASS: %0d samples of the control outputs known after reset, through each reset alone", samples);
    $finish;
  end

endmodule
