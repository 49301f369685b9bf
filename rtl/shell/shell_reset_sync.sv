module shell_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // the first flop takes its one from a lut of its own, so that nextpnr's packer never ties its
  // constant driver to a shell flop and drags that flop out of its locked site
  logic one;

  (* keep *) LUT4 #(.INIT(16'hFFFF)) tie_high (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(one));

  logic meta = 1'b0;
  logic stable = 1'b0;

  (* crossing = "capture" *) always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= one;
      stable <= meta;
    end

  assign rst_n = stable;

endmodule
