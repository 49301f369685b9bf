`timescale 1ps/1fs
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0",
  // model only: bit i set makes the divider start one edge cycle late after reset release i,
  // which puts the word clock half a word off; releases past bit 31 use SLIP_SEED if it is
  // not zero, else they start on time
  parameter [31:0] SLIP_PATTERN = 32'h0,
  parameter integer SLIP_SEED = 0,
  // model only: 1 makes ALIGNWD have no effect, for a divider that cannot be corrected
  parameter integer ALIGNWD_IGNORED = 0
) (
  input CLKI,
  input RST,
  input ALIGNWD,
  output reg CDIVX = 1'b0
);

  initial
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF model: DIV %s not modelled", DIV);

  integer releases = 0;
  integer seed = SLIP_SEED;
  integer wait_edges = 0;
  reg running = 1'b0;
  reg slip;
  reg align_last = 1'b0;

  always @(posedge RST)
    running = 1'b0;

  always @(negedge RST) begin
    if (releases < 32)
      slip = SLIP_PATTERN[releases];
    else if (SLIP_SEED != 0)
      slip = $random(seed) & 1;
    else
      slip = 1'b0;
    releases = releases + 1;
    wait_edges = 1 + slip;
    running = 1'b1;
  end

  // blocking, so the word clock edge falls in the same scheduling region as the core clock edge
  // of the same vco and flops on both see each other's values from before the edge.
  // a rising ALIGNWD holds the output for one more input cycle
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX = 1'b0;
      align_last = ALIGNWD;
    end else begin
      if (running && !(ALIGNWD && !align_last && ALIGNWD_IGNORED == 0)) begin
        if (wait_edges > 1)
          wait_edges = wait_edges - 1;
        else begin
          wait_edges = 0;
          CDIVX = ~CDIVX;
        end
      end
      align_last = ALIGNWD;
    end

endmodule
