// Two-stage synchroniser of abutted SLVT flops, off the scan chains
module leduc_mrx_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The kit flop has QN only. Two inverting stages in series give d back
  // without an inverter, so each first stage drives its second stage alone.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic first_qn;

    DFFHQNx1_ASAP7_75t_SL u_first (
      .CLK(clk),
      .D(d[i]),
      .QN(first_qn)
    );

    DFFHQNx1_ASAP7_75t_SL u_second (
      .CLK(clk),
      .D(first_qn),
      .QN(q[i])
    );
  end

endmodule
