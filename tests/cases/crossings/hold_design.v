module hold_design (
  input  wire clk_fast_pin,
  input  wire clk_slow_pin,
  input  wire data,
  input  wire enable,
  input  wire clear_n,
  output wire [3:0] result
);

  wire clk_fast, clk_slow;
  DCCA fast_buffer (.CLKI(clk_fast_pin), .CE(1'b1), .CLKO(clk_fast));
  DCCA slow_buffer (.CLKI(clk_slow_pin), .CE(1'b1), .CLKO(clk_slow));

  // launch on the slow clock
  reg launch_a, launch_b;
  always @(posedge clk_slow) begin
    launch_a <= data;
    launch_b <= launch_a ^ enable;
  end

  // direct, through a lut, on the falling edge and into an asynchronous reset
  reg direct, gated, falling, cleared;
  always @(posedge clk_fast) begin
    direct <= launch_a;
    gated <= launch_b & falling;
  end
  always @(negedge clk_fast)
    falling <= launch_b;
  always @(posedge clk_fast or negedge launch_a)
    if (!launch_a)
      cleared <= 1'b0;
    else
      cleared <= clear_n;

  // back to the slow clock
  reg back;
  always @(posedge clk_slow)
    back <= gated;

  assign result = {back, cleared, direct, gated};

endmodule
