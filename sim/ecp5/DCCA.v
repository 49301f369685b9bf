`timescale 1ps/1fs
module DCCA #(
  // model only: routing delay from the input pin to this buffer
  parameter real ROUTE_PS = 0.0
) (
  input CLKI,
  input CE,
  output CLKO
);

  assign #(ROUTE_PS) CLKO = CLKI & CE;

endmodule
