`timescale 1ps/1fs
// samples D on both edges of ECLK; Q0 is the earliest bit of the word that ends at the SCLK
// rising edge. Q changes on the ECLK falling edge after that SCLK edge, a quarter word after it.
module IDDRX2F #(
  parameter GSR = "ENABLED",
  // model only: a D change this close to a sampling edge gives a random bit
  parameter real SETUP_PS = 60.0,
  parameter real HOLD_PS = 60.0
) (
  input D,
  input SCLK,
  input ECLK,
  input RST,
  input ALIGNWD,
  output reg Q3 = 1'b0,
  output reg Q2 = 1'b0,
  output reg Q1 = 1'b0,
  output reg Q0 = 1'b0
);

  reg [5:0] history = 6'b0;
  reg sclk_at_last_fall = 1'b0;
  reg sample;
  realtime last_change = -1.0e9;
  realtime last_edge = -1.0e9;

  always @(D) begin
    if ($realtime - last_edge < HOLD_PS)
      history[0] = $random & 1;
    last_change = $realtime;
  end

  always @(ECLK) begin
    if (ECLK === 1'b0) begin
      if (RST)
        {Q0, Q1, Q2, Q3} = 4'b0;
      else if (SCLK && !sclk_at_last_fall)
        {Q0, Q1, Q2, Q3} = history[4:1];
      sclk_at_last_fall = SCLK;
    end
    sample = D;
    if ($realtime - last_change < SETUP_PS)
      sample = $random;
    history = {history[4:0], sample};
    last_edge = $realtime;
  end

endmodule
