// Smallest case of a register that synthesis replaces by the constant it loads
module constant_entry (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic pick,
  input  logic [4:0] length,
  output logic found
);

  logic ready;
  logic load;
  logic [4:0] sum_first;
  logic [4:0] sum_second;
  logic [1:0] entry;
  logic [1:0] select;

  // Bit 0 of both sums is 1 for every length, as bit 0 of the parser's next_lane is for odd
  // lanes. Synthesis folds only the second, where the added constant is 0 as for lane 23.
  assign load = in_valid & ready;
  assign sum_first = length + 5'd30 - {3'd0, length[1:0] + 2'd1};
  assign sum_second = length + 5'd0 - {3'd0, length[1:0] + 2'd1};

  always_ff @(posedge clk) begin
    if (load) begin
      entry[0] <= sum_first[0];
      entry[1] <= sum_second[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      select <= 2'b01;
      found <= 1'b0;
    end else begin
      ready <= 1'b1;
      if (load) begin
        select <= pick ? 2'b10 : 2'b01;
      end
      found <= |(entry & select);
    end
  end

endmodule
