// Simulation model of the two-stage synchroniser, in place of the RTL's kit flops. With
// +sync_late, a changed input bit is captured one cycle late at random, as a first stage that
// goes metastable and resolves to the old value would do. Without it the model is the RTL.
module leduc_mrx_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  bit late_on;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] delayed;

  initial late_on = $test$plusargs("sync_late");

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (late_on && d[i] !== first[i] && !delayed[i] && $urandom_range(0, 1) == 1) begin
        delayed[i] <= 1'b1;
      end else begin
        first[i] <= d[i];
        delayed[i] <= 1'b0;
      end
    end
    q <= first;
  end

endmodule
