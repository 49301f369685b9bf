// a shell around a one-flop partition. PLANTED gives the shell's reset synchronizer a plain
// constant, and CONSTANT_PORT feeds a shell flop a constant through a port from the top
module tpg_shell #(
  parameter bit PLANTED = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  input  logic from_top,
  output logic rst_n,
  output logic q
);

  logic one;

  if (PLANTED)
    assign one = 1'b1;
  else
    (* keep *) LUT4 #(.INIT(16'hFFFF)) tie_high (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(one));

  logic meta = 1'b0;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      meta <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta <= one;
      rst_n <= meta;
    end

  always_ff @(posedge clk)
    q <= from_top;

endmodule

module tpg_top #(
  parameter bit PLANTED = 1'b0,
  parameter bit CONSTANT_PORT = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  output logic rst_n,
  output logic q,
  output logic r
);

  logic kept;

  tpg_shell #(.PLANTED(PLANTED)) shell (
    .clk,
    .arst_n,
    .from_top(CONSTANT_PORT ? 1'b1 : kept),
    .rst_n,
    .q
  );

  always_ff @(posedge clk) begin
    kept <= d;
    r <= kept;
  end

endmodule
