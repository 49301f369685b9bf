module tb_bin_sort;
  import tpg_timing_pkg::*;

  parameter int W = 3;
  parameter int K = 30;
  parameter int P = 3;
  parameter int EVENTS = 24;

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
  logic [K*KEY_BITS-1:0] expected [0:EVENTS-1];
  logic [15:0] gap [0:EVENTS-1];

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL: no +vectors=<folder>");
      $fatal(1);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/gap.hex"}, gap);
  end

  // stimulus on the falling edge
  int driven = 0;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int e = 0; e < EVENTS; e++) begin
      for (int i = 0; i < int'(gap[e][14:0]); i++) begin
        @(negedge clk);
        rst_n = !(gap[e][15] && i < RESET_CYCLES);
        start = 1'b0;
        key_in = '0;
      end
      for (int u = 0; u < SLOT_CYCLES; u++) begin
        @(negedge clk);
        rst_n = 1'b1;
        start = u == 0;
        key_in = stimulus[e*SLOT_CYCLES + u];
      end
      driven = e + 1;
    end
    @(negedge clk);
    start = 1'b0;
    key_in = '0;
  end

  // expected outputs, one cycle at a time
  int cycle = 0;
  int started = 0;
  int due [0:3];
  int due_event [0:3];
  int pending = 0;
  int finished = 0;
  int cancelled = 0;
  int errors = 0;
  int checked = 0;
  logic model_done = 1'b0;
  logic [K*KEY_BITS-1:0] model_keys = '0;
  logic model_known = 1'b0;

  always @(posedge clk) begin
    if (model_known && (done !== model_done || key_out !== model_keys)) begin
      errors++;
      if (errors <= 5)
        $display("FAIL cycle %0d: done %b (expected %b), key_out %h (expected %h)",
                 cycle, done, model_done, key_out, model_keys);
    end else if (model_known && model_done) begin
      checked++;
    end

    // next cycle
    model_done <= 1'b0;
    if (!rst_n) begin
      model_known <= 1'b1;
      model_keys <= '0;
      cancelled += pending;
      pending = 0;
    end else begin
      if (pending > 0 && due[0] == cycle + 1) begin
        model_done <= 1'b1;
        model_keys <= expected[due_event[0]];
        finished++;
        for (int i = 0; i < 3; i++) begin
          due[i] = due[i+1];
          due_event[i] = due_event[i+1];
        end
        pending--;
      end
      if (start) begin
        due[pending] = cycle + SORT_LATENCY;
        due_event[pending] = started;
        pending++;
        started++;
      end
    end
    cycle++;
  end

  initial begin
    wait (driven == EVENTS);
    repeat (SORT_LATENCY + SLOT_CYCLES + 2) @(posedge clk);
    if (finished + cancelled != EVENTS || checked != finished || cancelled != 1)
      errors++;
    if (errors == 0)
      $display("PASS: W=%0d K=%0d P=%0d, %0d events checked, %0d cancelled by reset",
               W, K, P, checked, cancelled);
    else begin
      $display("FAIL: W=%0d K=%0d P=%0d, %0d errors, %0d of %0d events checked, %0d cancelled",
               W, K, P, errors, checked, EVENTS, cancelled);
      $fatal(1);
    end
    $finish;
  end

endmodule
