`timescale 1ps/1fs
// D0 leaves first, starting on the ECLK falling edge after the SCLK rising edge that took it
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input SCLK,
  input ECLK,
  input RST,
  input D3,
  input D2,
  input D1,
  input D0,
  output reg Q = 1'b0
);

  reg [3:0] held = 4'b0;
  reg [3:0] shift = 4'b0;
  reg sclk_at_last_fall = 1'b0;

  always @(posedge SCLK)
    held <= {D3, D2, D1, D0};

  always @(ECLK) begin
    if (ECLK === 1'b0 && SCLK && !sclk_at_last_fall)
      shift = held;
    if (ECLK === 1'b0)
      sclk_at_last_fall = SCLK;
    if (RST)
      Q <= 1'b0;
    else begin
      Q <= shift[0];
      shift = {1'b0, shift[3:1]};
    end
  end

endmodule
