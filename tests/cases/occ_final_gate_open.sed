# Core pulse gate of the extracted netlist held open: capture then passes every PLL pulse
/ occ_core_u_pulse_gate_u_icg ($/,/);/s/\.ENA([A-Za-z0-9_]*)/.ENA(1'b1)/
