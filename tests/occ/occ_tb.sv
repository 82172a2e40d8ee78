`timescale 1ns/100fs
// Netlist simulation of the core and fabric clock controllers
module occ_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 0.909;
  localparam real SCAN_PERIOD = 10.0;
  localparam real TOLERANCE = 0.001;
`ifdef OCC_FINAL
  // Path delays of the routed block. Rise and fall differ along the clock
  // path, so a phase may come out some picoseconds short of half the period.
  localparam real LATENCY = 0.3;
  localparam real WIDTH_TOLERANCE = 0.02;
`else
  localparam real LATENCY = 0.2;
  localparam real WIDTH_TOLERANCE = TOLERANCE;
`endif
  localparam real SETTLE = 40.0;
  localparam int MAX_EDGES = 512;
  localparam int MAX_SOURCE_EDGES = 4096;
  localparam int MAX_LEAD = 8;

  // window kinds
  localparam int FUNCTION = 0;
  localparam int ENTER_SHIFT = 1;
  localparam int SHIFT = 2;
  localparam int CAPTURE = 3;
  localparam int ENTER_FUNCTION = 4;

  logic [1:0] pll_clk = 2'b00;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_occ_sel = 1'b0;
  wire [1:0] domain_clk;

  real period [2];
  string name [2];

  initial begin
    period[0] = CORE_PERIOD;
    period[1] = FABRIC_PERIOD;
    name[0] = "core";
    name[1] = "fabric";
  end

  // PLL clocks, unrelated in phase
  always #(CORE_PERIOD / 2.0) pll_clk[0] = !pll_clk[0];

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD / 2.0) pll_clk[1] = !pll_clk[1];
  end

  // scan_clk and the enables at the pins of the two gates that scan_clk clocks
  wire [1:0] scan_gate_clk;
  wire [1:0] scan_gate_enable;
  wire [1:0] pulse_gate_enable;

`ifdef OCC_FINAL
  // Both controllers as they stand in the routed block
  leduc_mrx_occ_final u_final (
    .clk_core(pll_clk[0]),
    .clk_fab(pll_clk[1]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_occ_sel(scan_occ_sel),
    .occ_core_clk(domain_clk[0]),
    .occ_fab_clk(domain_clk[1])
  );

`ifdef OCC_SDF
  initial begin
    $sdf_annotate(`OCC_SDF, u_final);
  end
`endif

  assign scan_gate_clk[0] = u_final.occ_core_u_scan_gate_u_icg.CLK;
  assign scan_gate_enable[0] = u_final.occ_core_u_scan_gate_u_icg.ENA;
  assign pulse_gate_enable[0] = u_final.occ_core_u_pulse_gate_u_icg.ENA;
  assign scan_gate_clk[1] = u_final.occ_fab_u_scan_gate_u_icg.CLK;
  assign scan_gate_enable[1] = u_final.occ_fab_u_scan_gate_u_icg.ENA;
  assign pulse_gate_enable[1] = u_final.occ_fab_u_pulse_gate_u_icg.ENA;
`else
  // Controllers under test
  leduc_mrx_occ u_core (
    .pll_clk(pll_clk[0]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .capture_select(!scan_occ_sel),
    .domain_clk(domain_clk[0])
  );

  leduc_mrx_occ u_fabric (
    .pll_clk(pll_clk[1]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .capture_select(scan_occ_sel),
    .domain_clk(domain_clk[1])
  );

  assign scan_gate_clk[0] = u_core.\u_scan_gate.u_icg .CLK;
  assign scan_gate_enable[0] = u_core.\u_scan_gate.u_icg .ENA;
  assign pulse_gate_enable[0] = u_core.\u_pulse_gate.u_icg .ENA;
  assign scan_gate_clk[1] = u_fabric.\u_scan_gate.u_icg .CLK;
  assign scan_gate_enable[1] = u_fabric.\u_scan_gate.u_icg .ENA;
  assign pulse_gate_enable[1] = u_fabric.\u_pulse_gate.u_icg .ENA;
`endif

  // Source edges of the whole run, output edges of the current window
  int errors = 0;
  int window_kind = -1;
  real window_start = 0.0;

  real pll_rise [2][MAX_SOURCE_EDGES];
  int pll_count [2];
  real scan_rise [MAX_SOURCE_EDGES];
  int scan_count = 0;
  int window_scan_pulses = 0;

  real out_rise [2][MAX_EDGES];
  real out_high [2][MAX_EDGES];
  int out_source [2][MAX_EDGES];
  int out_count [2];

  int captures [2];
  int fewest_pulses [2];
  int most_pulses [2];
  real capture_gap [2];
  real capture_delay [2];
  real narrowest [2];
  real capture_high_min [2];
  real capture_high_max [2];

  // Delay from the source edge to the output, index 0 PLL, 1 scan_clk
  real delay_min [2][2];
  real delay_max [2][2];

  initial begin
    for (int c = 0; c < 2; c++) begin
      out_count[c] = 0;
      pll_count[c] = 0;
      captures[c] = 0;
      fewest_pulses[c] = MAX_EDGES;
      most_pulses[c] = 0;
      capture_gap[c] = 0.0;
      capture_delay[c] = -1.0;
      narrowest[c] = 1.0e9;
      capture_high_min[c] = 1.0e9;
      capture_high_max[c] = 0.0;
      for (int s = 0; s < 2; s++) begin
        delay_min[c][s] = 1.0e9;
        delay_max[c][s] = -1.0;
      end
    end
  end

  always @(posedge scan_clk) begin
    scan_rise[scan_count % MAX_SOURCE_EDGES] = $realtime;
    scan_count++;
    window_scan_pulses++;
  end

  for (genvar c = 0; c < 2; c++) begin : g_monitor
    real last_rise = -1.0;
    real last_fall = -1.0;

    always @(posedge pll_clk[c]) begin
      pll_rise[c][pll_count[c] % MAX_SOURCE_EDGES] = $realtime;
      pll_count[c]++;
    end

    // Every phase of the output must be at least half a PLL period wide
    always @(domain_clk[c]) begin
      if ($realtime >= SETTLE) begin
        if (domain_clk[c] === 1'b1) begin
          if (last_fall >= 0.0) begin
            check_width(c, "low", $realtime - last_fall);
          end
          last_rise = $realtime;
          if (window_kind >= 0 && out_count[c] < MAX_EDGES) begin
            out_rise[c][out_count[c]] = $realtime;
            out_high[c][out_count[c]] = -1.0;
            out_count[c]++;
          end
        end else if (domain_clk[c] === 1'b0) begin
          if (last_rise >= 0.0) begin
            check_width(c, "high", $realtime - last_rise);
            if (out_count[c] > 0 && out_rise[c][out_count[c] - 1] == last_rise) begin
              out_high[c][out_count[c] - 1] = $realtime - last_rise;
            end
          end
          last_fall = $realtime;
        end else begin
          fail(c, $sformatf("output is %b", domain_clk[c]));
        end
      end
    end
  end

  // Tester protocol. Both enables move on the PLL clock, so the latch in a
  // gate clocked by scan_clk could close on a moving enable. The tester must
  // hold scan_clk low while they move.
  int enable_changes [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : g_protocol
    always @(scan_gate_enable[c]) begin
      enable_changes[c]++;
      if (scan_gate_clk[c] === 1'b1) begin
        fail(c, $sformatf("scan_enable went %b while scan_clk is high", scan_gate_enable[c]));
      end
    end

    always @(pulse_gate_enable[c]) begin
      enable_changes[c]++;
      if (scan_gate_clk[c] === 1'b1) begin
        fail(c, $sformatf("gate_enable went %b while scan_clk is high", pulse_gate_enable[c]));
      end
    end
  end

  task automatic fail(input int c, input string message);
    $display("ERROR %0.4f ns %s: %s", $realtime, name[c], message);
    errors++;
  endtask

  task automatic check_width(input int c, input string phase, input real width);
    if (width < narrowest[c]) begin
      narrowest[c] = width;
    end
    if (width < period[c] / 2.0 - WIDTH_TOLERANCE) begin
      fail(c, $sformatf("%s phase of %0.4f ns, under half the PLL period", phase, width));
    end
  endtask

  function automatic bit close_to(input real a, input real b);
    return (a - b < TOLERANCE) && (b - a < TOLERANCE);
  endfunction

  // Sources of an output rise within the path latency: bit 0 PLL, bit 1
  // scan_clk. Both bits set means the two clocks rose too close to tell.
  // The delay is that of the latest source edge when only one clock rose.
  task automatic source_of(input int c, input real t, output int found, output real delay);
    real age;
    found = 0;
    delay = -1.0;
    for (int j = pll_count[c] - 1; j >= 0 && j > pll_count[c] - MAX_SOURCE_EDGES; j--) begin
      age = t - pll_rise[c][j % MAX_SOURCE_EDGES];
      if (age >= LATENCY) begin
        break;
      end
      if (age > -TOLERANCE && found == 0) begin
        found = 1;
        delay = age;
      end
    end
    for (int j = scan_count - 1; j >= 0 && j > scan_count - MAX_SOURCE_EDGES; j--) begin
      age = t - scan_rise[j % MAX_SOURCE_EDGES];
      if (age >= LATENCY) begin
        break;
      end
      if (age > -TOLERANCE && (found & 2) == 0) begin
        found = found | 2;
        delay = age;
      end
    end
    if (found == 3) begin
      delay = -1.0;
    end
  endtask

  // Output rises from first to last form one unbroken PLL train
  task automatic check_train(input int c, input string phase, input int first, input int last);
    for (int i = first + 1; i <= last; i++) begin
      if (!close_to(out_rise[c][i] - out_rise[c][i - 1], period[c])) begin
        fail(c, $sformatf("%s: PLL pulse at %0.4f ns off the train", phase, out_rise[c][i]));
      end
      if ((out_source[c][i] & 1) == 0) begin
        fail(c, $sformatf("%s: pulse at %0.4f ns not from the PLL", phase, out_rise[c][i]));
      end
    end
  endtask

  // Judge the window that ends now
  task automatic check_window(input int c);
    int scan_only = 0;
    int scan_like = 0;
    int pll_like = 0;
    int lead = 0;
    int source;
    int found;
    real delay;
    bit selected = (c == 0) ? !scan_occ_sel : scan_occ_sel;
    real now = $realtime;
    int last = out_count[c] - 1;

    if (out_count[c] >= MAX_EDGES) begin
      fail(c, "window too long for the edge store");
    end

    for (int i = 0; i < out_count[c]; i++) begin
      source_of(c, out_rise[c][i], found, delay);
      out_source[c][i] = found;
      if (delay >= 0.0) begin
        source = out_source[c][i] - 1;
        if (delay < delay_min[c][source]) begin
          delay_min[c][source] = delay;
        end
        if (delay > delay_max[c][source]) begin
          delay_max[c][source] = delay;
        end
      end
      if (out_source[c][i] == 0) begin
        fail(c, $sformatf("rise at %0.4f ns follows neither clock", out_rise[c][i]));
      end
      if (out_source[c][i] == 2) begin
        scan_only++;
      end
      if (out_source[c][i] & 2) begin
        scan_like++;
      end
      if (out_source[c][i] & 1) begin
        pll_like++;
      end
    end

    case (window_kind)
      FUNCTION: begin
        // every PLL pulse passes
        if (scan_only != 0 || out_count[c] == 0) begin
          fail(c, $sformatf("function: %0d pulses, %0d from scan_clk", out_count[c], scan_only));
        end else begin
          check_train(c, "function", 0, last);
          if (out_rise[c][0] - window_start > period[c] + LATENCY || now - out_rise[c][last] > period[c] + TOLERANCE) begin
            fail(c, "function: PLL pulses missing at the window's ends");
          end
        end
      end

      ENTER_SHIFT: begin
        // the PLL train runs on until the gate closes, then only scan pulses
        if (out_count[c] > 0 && out_rise[c][0] - window_start < period[c] + LATENCY) begin
          lead = 1;
          while (lead < out_count[c] && (out_source[c][lead] & 1) && close_to(out_rise[c][lead] - out_rise[c][lead - 1], period[c])) begin
            lead++;
          end
        end
        if (lead > MAX_LEAD) begin
          fail(c, $sformatf("entering shift: %0d PLL pulses before the gate closed", lead));
        end
        for (int i = lead; i < out_count[c]; i++) begin
          if ((out_source[c][i] & 2) == 0) begin
            fail(c, $sformatf("entering shift: pulse at %0.4f ns after the PLL train, not from scan_clk", out_rise[c][i]));
          end
        end
        if (out_count[c] - lead != window_scan_pulses) begin
          fail(c, $sformatf("entering shift: %0d scan pulses passed, %0d applied", out_count[c] - lead, window_scan_pulses));
        end
      end

      SHIFT: begin
        if (scan_like != out_count[c] || out_count[c] != window_scan_pulses) begin
          fail(c, $sformatf("shift: %0d pulses, %0d from scan_clk, %0d applied", out_count[c], scan_like, window_scan_pulses));
        end
      end

      CAPTURE: begin
        if (selected) begin
          captures[c]++;
          if (out_count[c] < fewest_pulses[c]) begin
            fewest_pulses[c] = out_count[c];
          end
          if (out_count[c] > most_pulses[c]) begin
            most_pulses[c] = out_count[c];
          end
          if (out_count[c] != 2 || pll_like != 2) begin
            fail(c, $sformatf("capture: %0d pulses, %0d from the PLL, two PLL pulses expected", out_count[c], pll_like));
          end else begin
            capture_gap[c] = out_rise[c][1] - out_rise[c][0];
            for (int i = 0; i < 2; i++) begin
              if (out_high[c][i] < 0.0) begin
                fail(c, $sformatf("capture: pulse at %0.4f ns still high at the window's end", out_rise[c][i]));
              end else begin
                if (out_high[c][i] < capture_high_min[c]) begin
                  capture_high_min[c] = out_high[c][i];
                end
                if (out_high[c][i] > capture_high_max[c]) begin
                  capture_high_max[c] = out_high[c][i];
                end
              end
            end
            if (capture_delay[c] < 0.0 || out_rise[c][0] - window_start < capture_delay[c]) begin
              capture_delay[c] = out_rise[c][0] - window_start;
            end
            if (!close_to(capture_gap[c], period[c])) begin
              fail(c, $sformatf("capture: pulses %0.4f ns apart", capture_gap[c]));
            end
            if (out_rise[c][0] - window_start < 4.0 * period[c]) begin
              fail(c, $sformatf("capture: first pulse %0.4f ns after scan_en fell, inside the switch", out_rise[c][0] - window_start));
            end
          end
        end else if (out_count[c] != 0) begin
          fail(c, $sformatf("capture of the other domain: %0d pulses", out_count[c]));
        end
      end

      ENTER_FUNCTION: begin
        // nothing while switching, then every PLL pulse to the end
        if (out_count[c] == 0) begin
          fail(c, "entering function: no PLL pulse");
        end else begin
          if (out_rise[c][0] - window_start < 4.0 * period[c]) begin
            fail(c, $sformatf("entering function: pulse %0.4f ns after scan_mode fell, inside the switch", out_rise[c][0] - window_start));
          end
          check_train(c, "entering function", 0, last);
          if (now - out_rise[c][last] > period[c] + TOLERANCE) begin
            fail(c, "entering function: the PLL train stopped");
          end
        end
      end

      default: begin
      end
    endcase
  endtask

  task automatic next_window(input int kind);
    if (window_kind >= 0) begin
      check_window(0);
      check_window(1);
    end
    window_kind = kind;
    window_start = $realtime;
    window_scan_pulses = 0;
    out_count[0] = 0;
    out_count[1] = 0;
  endtask

  // Tester clock, return to zero
  task automatic scan_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  // Test program
  real offset;

  initial begin
    #(SETTLE + 0.123);
    next_window(FUNCTION);

    // scan_en and scan_clk do nothing in functional mode
    scan_pulses(2);
    scan_en = 1'b1;
    scan_pulses(2);
    scan_en = 1'b0;
    #20.0;

    for (int pass = 0; pass < 2; pass++) begin
      // the other domain first, changed in functional mode
      scan_occ_sel = !scan_occ_sel;
      #10.0;

      // function to shift
      scan_en = 1'b1;
      #2.7;
      next_window(ENTER_SHIFT);
      scan_mode = 1'b1;
      #20.0;
      scan_pulses(6);

      // captures, scan_en moved across the PLL phases
      for (int capture = 0; capture < 6; capture++) begin
        offset = 1.0 + 0.173 * capture + 0.061 * pass;
        #(offset);
        next_window(CAPTURE);
        scan_en = 1'b0;

        // every other pattern also captures the cfg domain on scan_clk
        if (capture % 2 == 1) begin
          #12.0;
          scan_pulses(1);
        end else begin
          #20.0;
        end

        next_window(SHIFT);
        scan_en = 1'b1;
        #20.0;

        // the other domain from the fourth pattern on, changed in shift
        if (capture == 2) begin
          scan_occ_sel = !scan_occ_sel;
        end
        scan_pulses(6);
      end

      // shift to function
      #(1.3 + 0.07 * pass);
      next_window(ENTER_FUNCTION);
      scan_mode = 1'b0;
      scan_en = 1'b0;
      #40.0;
      next_window(FUNCTION);
      scan_pulses(3);
      #10.0;
    end
    next_window(-1);

    for (int c = 0; c < 2; c++) begin
      $display("%s controller, PLL period %0.3f ns: %0d captures of %0d to %0d pulses, last gap %0.4f ns, first pulse at least %0.3f ns after scan_en fell, narrowest phase %0.4f ns",
               name[c], period[c], captures[c], fewest_pulses[c], most_pulses[c], capture_gap[c], capture_delay[c], narrowest[c]);
      if (captures[c] != 6) begin
        fail(c, $sformatf("%0d captures judged, 6 expected", captures[c]));
      end
      $display("%s controller: capture pulses high %0.4f to %0.4f ns, PLL to output %0.4f to %0.4f ns, scan_clk to output %0.4f to %0.4f ns",
               name[c], capture_high_min[c], capture_high_max[c], delay_min[c][0], delay_max[c][0], delay_min[c][1], delay_max[c][1]);
`ifdef OCC_SDF
      if (delay_min[c][0] < 0.01 || delay_min[c][1] < 0.01) begin
        fail(c, "under 10 ps from a source clock to the output, the SDF has not taken effect");
      end
`endif
      $display("%s controller: %0d enable changes at the scan_clk gates", name[c], enable_changes[c]);
      if (enable_changes[c] < 4 * captures[c]) begin
        fail(c, "too few enable changes at the scan_clk gates, the protocol check sees no switching");
      end
    end

    if (errors == 0) begin
      $display("OCC PASS");
      $finish;
    end else begin
      $display("OCC FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
