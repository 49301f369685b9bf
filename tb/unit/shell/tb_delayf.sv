`timescale 1ps/1fs
module tb_delayf;

  localparam real BIT_PS = 1.0e6 / 480.0;
  localparam real TAP_PS = 25.0;
  localparam int TAPS = 128;
  localparam int MAX_EDGES = 64;

  // single-bit pulses back to back and apart, every run of ones one bit long
  localparam logic [39:0] PATTERN = 40'b0101_0100_1001_0101_0001_0101_0010_1000_0101_0010;

  logic a = 1'b0;
  logic loadn = 1'b1;
  logic move = 1'b0;
  logic direction = 1'b0;
  wire z;
  wire cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag)
  );

  realtime sent_at [MAX_EDGES];
  logic sent_level [MAX_EDGES];
  realtime seen_at [MAX_EDGES];
  logic seen_level [MAX_EDGES];
  int sent = 0;
  int seen = 0;
  int errors = 0;
  int failed_taps = 0;

  always @(z) begin
    if (seen < MAX_EDGES) begin
      seen_at[seen] = $realtime;
      seen_level[seen] = z;
    end
    seen++;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("FAIL: %s", text);
  endtask

  task automatic step(input logic down);
    direction = down;
    #1000;
    move = 1'b1;
    #1000;
    move = 1'b0;
    #1000;
  endtask

  // send the pattern at the current tap and match every output edge to its input edge
  task automatic send_and_check(input int expected_tap);
    int lost;
    sent = 0;
    seen = 0;
    #(2.0 * BIT_PS);
    for (int i = $bits(PATTERN) - 1; i >= 0; i--) begin
      if (PATTERN[i] !== a) begin
        a = PATTERN[i];
        sent_at[sent] = $realtime;
        sent_level[sent] = a;
        sent++;
      end
      #(BIT_PS);
    end
    #(4.0 * BIT_PS);

    if (delay.tap != expected_tap)
      fail($sformatf("tap %0d, expected %0d", delay.tap, expected_tap));
    lost = 0;
    if (seen != sent) begin
      fail($sformatf("tap %0d: %0d edges out for %0d in", expected_tap, seen, sent));
      lost = 1;
    end
    for (int k = 0; k < sent && k < seen && k < MAX_EDGES; k++)
      if (seen_level[k] !== sent_level[k] ||
          seen_at[k] - sent_at[k] < expected_tap * TAP_PS - 0.5 ||
          seen_at[k] - sent_at[k] > expected_tap * TAP_PS + 0.5) begin
        fail($sformatf("tap %0d: edge %0d to %b after %0.1f ps, expected %b after %0.1f ps", expected_tap, k,
                       seen_level[k], seen_at[k] - sent_at[k], sent_level[k], expected_tap * TAP_PS));
        lost = 1;
      end
    failed_taps += lost;
  endtask

  initial begin
    #5000;
    loadn = 1'b0;
    #1000;
    loadn = 1'b1;
    #1000;

    // up from tap 0, then down again
    for (int t = 0; t < TAPS; t++) begin
      send_and_check(t);
      if (t < TAPS - 1)
        step(1'b0);
    end
    step(1'b0);
    if (cflag !== 1'b1 || delay.tap != TAPS - 1)
      fail("no CFLAG or a tap change on a step above the last tap");
    for (int t = TAPS - 1; t >= 0; t--) begin
      if (t < TAPS - 1)
        step(1'b1);
      send_and_check(t);
    end
    step(1'b1);
    if (cflag !== 1'b1 || delay.tap != 0)
      fail("no CFLAG or a tap change on a step below tap 0");

    // LOADN returns to DEL_VALUE
    for (int t = 0; t < 40; t++)
      step(1'b0);
    loadn = 1'b0;
    #1000;
    loadn = 1'b1;
    #1000;
    send_and_check(0);

    if (errors == 0)
      $display("PASS tb_delayf: %0d taps up and down, %0d edges each", TAPS, sent);
    else
      $display("FAIL tb_delayf, %0d errors on %0d of %0d tap settings", errors, failed_taps, 2 * TAPS + 1);
    $finish;
  end

endmodule
