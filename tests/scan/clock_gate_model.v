// Integrated clock gate, a model for the kit's ICG cells, which Yosys reads from Liberty without a function
module ICG_CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;
endmodule
