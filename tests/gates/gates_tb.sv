// Macro clock gates of the netlist in shift, capture and functional mode
`timescale 1ns / 1ps

module gates_tb;

  localparam int PINS = 18;
  localparam int CHAINS = 16;

  // phases
  localparam int POWER_UP = 0;
  localparam int SHIFT = 1;
  localparam int CAPTURE = 2;
  localparam int MODE_CHANGE = 3;
  localparam int FUNCTION = 4;
  localparam int PHASES = 5;

  localparam real FREE_TIME = 300.0;
  localparam real RESET_TIME = 200.0;
  localparam real RUN_TIME = 500.0;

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
  logic         ddp_tready = 1'b0;
  wire  [15:0]  scan_out;
  wire          in_tready;
  wire          ddp_tvalid;
  wire  [319:0] ddp_tdata;
  wire  [4:0]   ddp_tkeep;
  wire  [4:0]   ddp_tdesc;
  wire  [4:0]   ddp_tlast;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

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
    .ddp_tready   (ddp_tready),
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

  // Gate and macro pins, from the netlist trace
  string pin_name [PINS];
  int    pin_domain [PINS];
  wire   gate_clock [PINS];
  wire   gate_enable [PINS];
  wire   macro_clock [PINS];
  wire   macro_enable [PINS];

  `include "gates.svh"

  int phase = POWER_UP;
  bit window_open = 1'b0;
  int selected_domain = 0;

  // Counts by phase and pin
  int pulses [PHASES][PINS];
  int macro_enabled [PHASES][PINS];
  int edges [PHASES][PINS];
  int bad_pulses [PHASES][PINS];
  int disagree [PHASES][PINS];
  int stray [PINS];
  int enable_in_shift [PINS];
  string first_error [PINS];

  // Counts of the open capture window, and the windows' outcome
  int window_pulses [PINS];
  int window_enabled [PINS];
  int window_edges [PINS];
  int captures [PINS];
  int captured [PINS][3];
  int idle_edges [PINS];
  int bad_windows [PINS];

  task automatic note(input int i, input string message);
    if (first_error[i] == "") begin
      first_error[i] = $sformatf("%0.3f ns: %s", $realtime, message);
    end
  endtask

  for (genvar i = 0; i < PINS; i++) begin : g_pin
    bit latched_gate = 1'b0;
    bit latched_macro = 1'b0;
    bit pulse_gate;
    bit pulse_macro;
    int pulse_phase = POWER_UP;
    realtime gate_rise = -1.0;
    realtime macro_rise = -2.0;
    realtime macro_fall = -2.0;
    int rises = 0;

    // Both enables as the gate's latch holds them, open while the clock is low
    always @(gate_clock[i] or gate_enable[i] or macro_enable[i]) begin
      if (!gate_clock[i]) begin
        latched_gate = gate_enable[i];
        latched_macro = macro_enable[i];
      end
    end

    always @(posedge gate_clock[i]) begin
      gate_rise = $realtime;
      pulse_gate = latched_gate;
      pulse_macro = latched_macro;
      pulse_phase = phase;
      if (phase != POWER_UP) begin
        pulses[phase][i]++;
        macro_enabled[phase][i] += int'(latched_macro);
        if ((phase == CAPTURE || phase == FUNCTION) && latched_gate != latched_macro) begin
          disagree[phase][i]++;
          note(i, $sformatf("gate enable %b, macro enable %b", latched_gate, latched_macro));
        end
      end
      if (window_open) begin
        window_pulses[i]++;
        window_enabled[i] += int'(latched_macro);
      end
    end

    always @(posedge macro_clock[i]) begin
      macro_rise = $realtime;
      rises++;
      if (phase != POWER_UP) begin
        edges[phase][i]++;
        if (gate_clock[i] !== 1'b1) begin
          stray[i]++;
          note(i, "macro clock rose with the gate's clock low");
        end
      end
      if (window_open) begin
        window_edges[i]++;
      end
    end

    always @(negedge macro_clock[i]) begin
      macro_fall = $realtime;
    end

    // Shift holds every macro enable pin low
    always @(macro_enable[i] or phase) begin
      if (phase == SHIFT && macro_enable[i]) begin
        enable_in_shift[i]++;
        note(i, "macro enable high in shift");
      end
    end

    // Judge each pulse of the gate's clock once it has ended. In shift the
    // macro enable pins are held low, so the gate's own enable is the
    // reference there. In capture and functional mode the macro's enable is.
    always @(negedge gate_clock[i]) begin
      realtime gate_fall;
      bit expected;
      bit whole;
      gate_fall = $realtime;
      #0.001;
      expected = (pulse_phase == SHIFT || pulse_phase == MODE_CHANGE) ? pulse_gate : pulse_macro;
      whole = macro_rise == gate_rise && macro_fall == gate_fall && !macro_clock[i];
      if (pulse_phase != POWER_UP && rises != int'(expected)) begin
        bad_pulses[pulse_phase][i]++;
        note(i, $sformatf("gate clock pulse at %0.3f ns, enable %b, macro clock rises %0d", gate_rise, expected, rises));
      end else if (pulse_phase != POWER_UP && expected && !whole) begin
        bad_pulses[pulse_phase][i]++;
        note(i, $sformatf("gate clock pulse at %0.3f ns reached the macro as %0.3f to %0.3f ns", gate_rise,
                          macro_rise, macro_fall));
      end
      rises = 0;
    end
  end

  // Capture windows
  task automatic open_window;
    for (int i = 0; i < PINS; i++) begin
      window_pulses[i] = 0;
      window_enabled[i] = 0;
      window_edges[i] = 0;
    end
    window_open = 1'b1;
  endtask

  task automatic close_window(input int pattern);
    window_open = 1'b0;
    for (int i = 0; i < PINS; i++) begin
      if (pin_domain[i] == selected_domain) begin
        captures[i]++;
        if (window_pulses[i] != 2 || window_edges[i] != window_enabled[i]) begin
          bad_windows[i]++;
          note(i, $sformatf("pattern %0d: %0d capture pulses, enabled at %0d, %0d macro clock rises",
                            pattern, window_pulses[i], window_enabled[i], window_edges[i]));
        end else begin
          captured[i][window_edges[i]]++;
        end
      end else begin
        idle_edges[i] += window_edges[i];
        if (window_pulses[i] != 0 || window_edges[i] != 0) begin
          bad_windows[i]++;
          note(i, $sformatf("pattern %0d: %0d pulses and %0d macro clock rises in the domain not captured",
                            pattern, window_pulses[i], window_edges[i]));
        end
      end
    end
  endtask

  // Longest chain, from the chain table of the netlist trace
  function automatic int longest_chain(input string table_file);
    int chain_file;
    int index;
    int chain_length;
    int chain_parity;
    int longest = 0;
    int chains = 0;
    chain_file = $fopen(table_file, "r");
    if (chain_file == 0) begin
      return 0;
    end
    while ($fscanf(chain_file, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      longest = (chain_length > longest) ? chain_length : longest;
      chains++;
    end
    $fclose(chain_file);
    return (chains == CHAINS) ? longest : 0;
  endfunction

  task automatic shift(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  initial begin
    string table_file;
    int shifts;
    int patterns;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL: no +chains=FILE");
      $fatal(1);
    end
    shifts = longest_chain(table_file);
    if (shifts < 1) begin
      $display("FAIL: no table of %0d chains in %s", CHAINS, table_file);
      $fatal(1);
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 6;
    end
    for (int i = 0; i < PINS; i++) begin
      first_error[i] = "";
    end

    // Controllers settle on scan_clk from any power-up state
    #40;
    phase = SHIFT;

    // Patterns, the first half captured by clk_core, the rest by clk_fab.
    // scan_clk stays low for 20 ns on both sides of every scan_en edge.
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if (pattern == patterns / 2) begin
        scan_occ_sel = 1'b1;
        #20;
      end
      selected_domain = int'(scan_occ_sel);
      shift(shifts);
      #20;

      phase = CAPTURE;
      open_window();
      scan_en = 1'b0;
      #30;
      scan_en = 1'b1;
      #20;
      close_window(pattern);
      phase = SHIFT;
    end
    shift(shifts);
    #20;

    // Functional stretch, first from the state shifted in, then from reset
    // through the context sweep
    phase = MODE_CHANGE;
    scan_en = 1'b0;
    #20;
    scan_mode = 1'b0;
    ddp_tready = 1'b1;
    #40;
    phase = FUNCTION;
    #(FREE_TIME);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(RUN_TIME);
    phase = POWER_UP;
    #2;

    // Table
    $display("%-52s %-6s | %-24s | %-33s | %-24s |", "", "",
             "shift", "capture", "function");
    $display("%-52s %-6s | %6s %6s %10s | %8s %14s %8s | %6s %7s %9s | result", "clock pin", "domain",
             "pulses", "edges", "enable on", "patterns", "edges 0/1/2", "idle", "cycles", "enabled", "edges");
    failed = 0;
    for (int i = 0; i < PINS; i++) begin
      bit bad;
      bad = enable_in_shift[i] != 0 || stray[i] != 0 || bad_windows[i] != 0
            || pulses[SHIFT][i] == 0 || pulses[FUNCTION][i] == 0;
      for (int p = SHIFT; p < PHASES; p++) begin
        bad = bad || bad_pulses[p][i] != 0 || disagree[p][i] != 0;
      end
      failed += int'(bad);
      // The names are padded in a call of their own, because Verilator carries
      // the left-justify flag of a string variable on to the numbers after it.
      $display("%s | %6d %6d %10d | %8d %4d/%4d/%4d %8d | %6d %7d %9d | %s",
               $sformatf("%-52s %-6s", pin_name[i], pin_domain[i] ? "fabric" : "core"),
               pulses[SHIFT][i], edges[SHIFT][i], enable_in_shift[i],
               captures[i], captured[i][0], captured[i][1], captured[i][2], idle_edges[i],
               pulses[FUNCTION][i], macro_enabled[FUNCTION][i], edges[FUNCTION][i],
               bad ? "FAIL" : "PASS");
      if (bad) begin
        $display("    first error at %s", first_error[i] == "" ? "(none noted, no pulses)" : first_error[i]);
      end
    end

    if (failed != 0) begin
      $display("GATES FAIL: %0d of %0d macro clock pins", failed, PINS);
      $fatal(1);
    end
    $display("GATES PASS: %0d macro clock pins, %0d patterns of %0d shifts, %0.0f ns of functional mode",
             PINS, patterns, shifts, FREE_TIME + RESET_TIME + RUN_TIME);
    $finish;
  end

endmodule
