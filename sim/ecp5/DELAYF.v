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

  // Edges in flight are queued with their due times and leave in order. An intra-assignment
  // delay (Z <= #d A) is not used because Verilator suspends the process for the delay and
  // drops every edge that arrives meanwhile, which is any bit shorter than the delay.
  localparam integer DEPTH = 8;

  realtime due [0:DEPTH-1];
  reg level [0:DEPTH-1];
  integer first = 0;
  integer count = 0;
  event pushed;

  always @(A) begin
    if (count == DEPTH)
      $fatal(1, "DELAYF %m: more than %0d edges in flight", DEPTH);
    due[(first + count) % DEPTH] = $realtime + tap * TAP_PS;
    level[(first + count) % DEPTH] = A;
    count = count + 1;
    -> pushed;
  end

  always begin
    if (count == 0)
      @(pushed);
    if (due[first] > $realtime)
      #(due[first] - $realtime);
    Z <= level[first];
    first = (first + 1) % DEPTH;
    count = count - 1;
  end

endmodule
