module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // two-flop synchronizer, bits are independent and must be quasi-static or gray coded. A word
  // domain instance takes d only on the word edges between two core edges (enable), so its first
  // flop has a full word of hold separation from the core launch
  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  (* crossing = "capture" *) always_ff @(posedge clk) begin
    if (enable)
      meta <= d;
    q <= meta;
  end

endmodule
