`timescale 1ps/1fs
// DIRECTION 0 adds a tap of delay, 1 removes one; a step is taken on the rising edge of MOVE
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  parameter real TAP_PS = 25.0
) (
  input A,
  input LOADN,
  input MOVE,
  input DIRECTION,
  output reg Z = 1'b0,
  output reg CFLAG = 1'b0
);

  integer tap = DEL_VALUE;

  always @(negedge LOADN) begin
    tap = DEL_VALUE;
    CFLAG = 1'b0;
  end

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION) begin
        CFLAG = tap == 127;
        if (tap < 127)
          tap = tap + 1;
      end else begin
        CFLAG = tap == 0;
        if (tap > 0)
          tap = tap - 1;
      end
    end

  always @(A)
    Z <= #(tap * TAP_PS) A;

endmodule
