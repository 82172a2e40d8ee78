// On-chip clock controller of one fast domain. A glitch-free mux picks the
// PLL clock or scan_clk, and a pulse gate behind it passes whole pulses only.
// Every decision is taken on the PLL clock from a short history of the
// synchronised request for scan_clk: the gate closes first, the mux breaks
// before it makes, and the gate opens once the history agrees. Back on the PLL
// side in test mode the gate opens for exactly two cycles when this domain is
// the capture domain, and in functional mode it stays open.
module leduc_mrx_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic capture_select,
  output logic domain_clk
);

  // Test pins into the PLL domain
  logic test_mode;
  logic shift_enable;

  leduc_mrx_synchronizer #(
    .WIDTH(2)
  ) u_mode_sync (
    .clk(pll_clk),
    .d({scan_mode, scan_en}),
    .q({test_mode, shift_enable})
  );

  logic scan_request;

  assign scan_request = test_mode && shift_enable;

  // Request history, one stage per PLL cycle. It has no feedback, so any
  // start state, an unknown one in simulation too, clears within six cycles.
  logic [5:0] history;

  always_ff @(posedge pll_clk) begin
    history <= {history[4:0], scan_request};
  end

  logic scan_settled;
  logic pll_settled;
  logic pulse_window;

  assign scan_settled = scan_request && (&history[3:0]);
  assign pll_settled = !scan_request && !(|history[3:0]);
  assign pulse_window = capture_select && history[5];

  // Mux and gate enables
  logic pll_enable;
  logic scan_enable;
  logic gate_enable;

  always_ff @(posedge pll_clk) begin
    pll_enable <= !(|history[2:0]);
    scan_enable <= &history[2:0];
    gate_enable <= scan_settled || (pll_settled && (!test_mode || pulse_window));
  end

  // Glitch-free mux
  logic pll_gated;
  logic scan_gated;
  logic muxed_clk;

  leduc_mrx_clock_gate u_pll_gate (
    .clk(pll_clk),
    .enable(pll_enable),
    .test_enable(1'b0),
    .gated_clk(pll_gated)
  );

  // This enable moves on the PLL clock, asynchronous to scan_clk. The tester
  // holds scan_clk low around every scan_en edge, so the latch inside the
  // gate never closes on a moving enable.
  leduc_mrx_clock_gate u_scan_gate (
    .clk(scan_clk),
    .enable(scan_enable),
    .test_enable(1'b0),
    .gated_clk(scan_gated)
  );

  OR2x2_ASAP7_75t_SL u_mux (
    .A(pll_gated),
    .B(scan_gated),
    .Y(muxed_clk)
  );

  // Pulse gate
  leduc_mrx_clock_gate u_pulse_gate (
    .clk(muxed_clk),
    .enable(gate_enable),
    .test_enable(1'b0),
    .gated_clk(domain_clk)
  );

endmodule
