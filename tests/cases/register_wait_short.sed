# The register file waits 4 clk_core cycles after a core reset in place of 40
s/localparam int RESET_WAIT = 40;/localparam int RESET_WAIT = 4;/
