module shell_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta = 1'b0;
  logic stable = 1'b0;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end

  assign rst_n = stable;

endmodule
