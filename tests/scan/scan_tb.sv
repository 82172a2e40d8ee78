// Scan shift through every chain of the netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_occ_sel = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          in_tready;
  wire          ddp_tvalid;
  wire  [319:0] ddp_tdata;
  wire  [4:0]   ddp_tkeep;
  wire  [4:0]   ddp_tdesc;
  wire  [4:0]   ddp_tlast;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  // PLL clocks keep running, so a controller that let them through in shift
  // would add shifts and show up as a pattern offset.
  always #0.5 clk_core = !clk_core;
  always #0.4545 clk_fab = !clk_fab;
  always #5 clk_cfg = !clk_cfg;

  leduc_mrx dut (
    .clk_core     (clk_core),
    .clk_fab      (clk_fab),
    .clk_cfg      (clk_cfg),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_fab_n    (rst_fab_n),
    .rst_cfg_n    (rst_cfg_n),
    .in_tvalid    (1'b0),
    .in_tready    (in_tready),
    .in_tdata     (256'd0),
    .in_tlast     (1'b0),
    .in_conn      (10'd0),
    .in_seq       (32'd0),
    .in_count     (6'd0),
    .ddp_tvalid   (ddp_tvalid),
    .ddp_tready   (1'b0),
    .ddp_tdata    (ddp_tdata),
    .ddp_tkeep    (ddp_tkeep),
    .ddp_tdesc    (ddp_tdesc),
    .ddp_tlast    (ddp_tlast),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_occ_sel (scan_occ_sel),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chain table from the netlist trace: index, length, output parity
  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    string table_file;
    int chain_file;
    int index;
    int chain_length;
    int chain_parity;
    int longest;
    int cycles;
    int pattern_bits;
    int seed;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL: no +chains=FILE");
      $fatal(1);
    end
    chain_file = $fopen(table_file, "r");
    if (chain_file == 0) begin
      $display("FAIL: cannot read %s", table_file);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    while ($fscanf(chain_file, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        parity[index] = chain_parity[0];
      end
    end
    $fclose(chain_file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("FAIL: chain %0d missing from %s", chain, table_file);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // The pattern is as long as the longest chain, so every flop of every
    // chain has held pattern bits by the time the last ones come out.
    pattern_bits = (longest > 64) ? longest : 64;
    cycles = longest + pattern_bits;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end
    seed = 32'h5ca7_0001;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    // The controllers take scan_en through their synchronisers and switch
    // to scan_clk within a few PLL cycles, with scan_clk held low meanwhile.
    #40;

    // Shift. scan_in changes while scan_clk is low, and scan_out is sampled
    // just before each rising edge, so the bit sampled after n edges is the
    // one that went in n - length cycles earlier, inverted by the chain's parity.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ parity[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < pattern_bits) begin
        failed++;
        $display("chain %2d  %4d flops  FAIL: %0d of %0d bits wrong, the first after %0d shifts",
                 chain, length[chain], errors[chain], checked[chain], first_error[chain]);
      end else begin
        $display("chain %2d  %4d flops  %s  %0d bits out as shifted in", chain, length[chain],
                 parity[chain] ? "inverted" : "true    ", checked[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d shifts at 100 MHz", CHAINS, cycles);
    $finish;
  end

endmodule
