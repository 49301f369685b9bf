module tb_bin_sum;
  import tpg_timing_pkg::*;

  parameter int W = 3;
  parameter int K = 20;
  parameter int P = 3;
  parameter int EVENTS = 25;

  localparam int RESET_CYCLES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [W*KEY_BITS-1:0] key_in = '0;
  logic [K*KEY_BITS-1:0] key_out;
  logic done;
  logic [SUM_BITS-1:0] discarded;

  bin_sort #(.W(W), .K(K), .P(P)) dut (.*);

  always #8 clk = ~clk;

  logic [W*KEY_BITS-1:0] stimulus [0:EVENTS*SLOT_CYCLES-1];
  logic [15:0] expected [0:EVENTS-1];
  logic [7:0] plan [0:EVENTS-1];

  // +sum_offset moves the checked window against the stated one, for the self-check
  int offset = 0;

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL: no +vectors=<folder>");
      $fatal(1);
    end
    void'($value$plusargs("sum_offset=%d", offset));
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/plan.hex"}, plan);
  end

  // stimulus on the falling edge, events back to back as the slot counter issues them; an
  // event with a plan entry is cut by a reset after that many cycles
  int driven = 0;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int e = 0; e < EVENTS; e++) begin
      for (int u = 0; u < SLOT_CYCLES; u++) begin
        if (plan[e] != 0 && u == int'(plan[e]))
          break;
        @(negedge clk);
        start = u == 0;
        key_in = stimulus[e*SLOT_CYCLES + u];
      end
      if (plan[e] != 0) begin
        repeat (RESET_CYCLES) begin
          @(negedge clk);
          rst_n = 1'b0;
          start = 1'b0;
          key_in = '0;
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
      driven = e + 1;
    end
    @(negedge clk);
    start = 1'b0;
    key_in = '0;
  end

  // expected done and sum, one cycle at a time
  int cycle = 0;
  int started = 0;
  int pending = 0;
  int pending_event [0:3];
  int pending_start [0:3];
  int current = -1;
  int errors = 0;
  int done_seen = 0;
  int checked_cycles [0:EVENTS-1];
  logic expect_done;

  initial
    for (int e = 0; e < EVENTS; e++)
      checked_cycles[e] = 0;

  always @(posedge clk) begin
    // a reset cancels every event in flight and ends the window of the sum on show
    if (!rst_n) begin
      pending = 0;
      current = -1;
    end else begin
      expect_done = 1'b0;
      for (int i = 0; i < pending; i++)
        if (pending_start[i] + SORT_LATENCY == cycle)
          expect_done = 1'b1;
      if (done !== expect_done) begin
        errors++;
        if (errors <= 8)
          $display("FAIL cycle %0d: done %b, expected %b", cycle, done, expect_done);
      end
      done_seen += int'(expect_done && done === 1'b1);

      if (pending > 0 && pending_start[0] + SORT_LATENCY + SUM_LATENCY + offset == cycle) begin
        current = pending_event[0];
        for (int i = 0; i < 3; i++) begin
          pending_event[i] = pending_event[i+1];
          pending_start[i] = pending_start[i+1];
        end
        pending--;
      end
      if (start) begin
        pending_event[pending] = started;
        pending_start[pending] = cycle;
        pending++;
        started++;
      end

      if (current >= 0 && expected[current][15]) begin
        checked_cycles[current]++;
        if (discarded !== expected[current][SUM_BITS-1:0]) begin
          errors++;
          if (errors <= 8)
            $display("FAIL cycle %0d: discarded %0d, expected %0d (event %0d, cycle %0d of its window)",
                     cycle, discarded, expected[current][SUM_BITS-1:0], current,
                     checked_cycles[current] - 1);
        end
      end
    end
    cycle++;
  end

  // every checked event must have shown its sum for a whole event, or up to the reset
  initial begin
    int windows;
    wait (driven == EVENTS);
    repeat (SORT_LATENCY + SUM_LATENCY + SLOT_CYCLES + 4) @(posedge clk);
    windows = 0;
    for (int e = 0; e < EVENTS; e++) begin
      if (!expected[e][15])
        continue;
      if (expected[e][14] ? checked_cycles[e] < 1 || checked_cycles[e] >= SLOT_CYCLES
                          : checked_cycles[e] != SLOT_CYCLES) begin
        errors++;
        $display("FAIL: event %0d sum checked on %0d cycles", e, checked_cycles[e]);
      end
      windows++;
    end
    if (started != EVENTS || windows == 0)
      errors++;
    if (errors == 0)
      $display("PASS: W=%0d K=%0d P=%0d, sums of %0d events checked over their windows, %0d done pulses",
               W, K, P, windows, done_seen);
    else begin
      $display("FAIL: W=%0d K=%0d P=%0d, %0d errors, %0d of %0d events started", W, K, P, errors,
               started, EVENTS);
      $fatal(1);
    end
    $finish;
  end

endmodule
