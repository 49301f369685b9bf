`timescale 1ps/1fs
module tb_iddr_window;

  localparam realtime BIT = 25000.0 / 12.0;
  localparam integer STEPS = 61;
  localparam integer ROUNDS = 4;

  reg clk_edge = 1'b0;
  reg clk_word = 1'b0;
  reg data = 1'b0;
  wire [3:0] word;

  IDDRX2F deserializer (
    .D(data),
    .SCLK(clk_word),
    .ECLK(clk_edge),
    .RST(1'b0),
    .ALIGNWD(1'b0),
    .Q3(word[3]),
    .Q2(word[2]),
    .Q1(word[1]),
    .Q0(word[0])
  );

  always #(BIT) clk_edge = ~clk_edge;
  always @(posedge clk_edge) clk_word <= ~clk_word;

  // one data change a bit, from 400 ps before its sampling edge to 200 ps after it in 10 ps
  // steps; offset 0 changes D at the instant of the edge
  integer step, round, offset, failures = 0, drawn = 0;
  reg old_level, new_level, sampled;

  initial begin
    #(BIT / 2.0);
    for (round = 0; round < ROUNDS; round = round + 1)
      for (step = 0; step < STEPS; step = step + 1) begin
        offset = -400 + 10 * step;
        old_level = data;
        new_level = ~data;
        #(BIT / 2.0 + offset);
        data = new_level;
        #(BIT / 2.0 - offset);

        // the sample of this edge, once its hold time has passed
        sampled = deserializer.history[0];
        if (offset > -deserializer.SETUP_PS && offset < deserializer.HOLD_PS) begin
          drawn = drawn + 1;
          $display("offset %0d ps: drawn %b", offset, sampled);
        end else if (sampled !== (offset <= -deserializer.SETUP_PS ? new_level : old_level)) begin
          $display("FAIL: offset %0d ps sampled %b, expected %b", offset, sampled,
                   offset <= -deserializer.SETUP_PS ? new_level : old_level);
          failures = failures + 1;
        end
      end

    if (drawn == 0)
      failures = failures + 1;
    if (failures == 0)
      $display("PASS tb_iddr_window: %0d drawn bits", drawn);
    else
      $display("FAIL tb_iddr_window, %0d failures", failures);
    $finish;
  end

endmodule
