# Pulse gate held open: capture then passes every PLL pulse
s/\.enable(gate_enable)/.enable(1'b1)/
