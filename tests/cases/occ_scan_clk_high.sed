# scan_clk raised before scan_en rises after each capture and held high until shift starts
s/^\( *\)next_window(SHIFT);/\1scan_clk = 1'b1;\n\1#1.0;\n\1next_window(SHIFT);/
