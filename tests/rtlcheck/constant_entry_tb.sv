// RTL and netlist of the constant entry case side by side, from reset
module constant_entry_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic pick = 1'b0;
  logic [4:0] length = 5'd0;
  logic rtl_found;
  logic netlist_found;
  int compared = 0;
  int second_selected = 0;
  int mismatches = 0;

  constant_entry rtl (.clk, .rst, .in_valid, .pick, .length, .found(rtl_found));
  constant_entry_netlist netlist (.clk, .rst, .in_valid, .pick, .length, .found(netlist_found));

  always #5 clk = ~clk;

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (100000) begin
      @(posedge clk);
      in_valid <= ($urandom % 8) == 0;
      pick <= $urandom;
      length <= $urandom;
      #1;
      // the RTL's entries are unknown until the first load, which matches either value
      if (rtl_found !== 1'bx) begin
        compared++;
        if (rtl.select[1]) begin
          second_selected++;
        end
        if (rtl_found !== netlist_found) begin
          mismatches++;
        end
      end
    end
    $display("compared %0d cycles, %0d with the second entry selected, %0d mismatches", compared, second_selected, mismatches);
    $finish;
  end

endmodule
