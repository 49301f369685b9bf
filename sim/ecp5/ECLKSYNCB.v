`timescale 1ps/1fs
module ECLKSYNCB (
  input ECLKI,
  input STOP,
  output ECLKO
);

  // stop is taken through two falling edges, so the output stops and restarts low
  reg stop_meta = 1'b1, stop_sync = 1'b1;
  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_sync;

endmodule
