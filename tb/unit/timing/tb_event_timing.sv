`timescale 1ns / 1ps

// times in this testbench are in units of 1 ns with a word of 12 units, a core cycle of 24 and a
// reference cycle of 36, so every edge of interest lands on a whole unit
module timing_bench #(
  parameter int CORE_PHASE = 0,
  parameter int RELEASE_CYCLES = 0
) (
  input  logic       ref_toggle,
  input  int         reference_arrival,
  input  int         other_arrival,
  input  logic [4:0] ref_lane,
  input  logic [5:0] slot_offset,
  input  logic [1:0] xing_trim,
  input  logic [23:0] lane_locked
);

  localparam int EVENT_TIME = 96 * 12;

  logic clk_core = 1'b0;
  logic clk_word = 1'b0;
  logic rst_por_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_word_left_n = 1'b0;
  logic rst_word_right_n = 1'b0;
  logic resync = 1'b0;
  logic measure = 1'b0;

  initial begin
    #(CORE_PHASE + 12);
    forever begin
      clk_core = 1'b1;
      clk_word = 1'b1;
      #6 clk_word = 1'b0;
      #6 clk_core = 1'b0;
      clk_word = 1'b1;
      #6 clk_word = 1'b0;
      #6;
    end
  end

  initial begin
    repeat (10 + RELEASE_CYCLES) @(posedge clk_core);
    rst_por_n <= 1'b1;
    rst_core_n <= 1'b1;
    rst_word_left_n <= 1'b1;
    rst_word_right_n <= 1'b1;
  end

  logic         measure_req_left, measure_req_right, measure_ack_left, measure_ack_right;
  logic [95:0]  stamps_left, stamps_right, snapshot_left, snapshot_right;
  logic [287:0] lane_head_xing = '0;
  logic [23:0]  lane_head_valid = '0;
  logic [5:0]   slot;
  logic         slot_zero, slot_zero_pulse;
  logic [31:0]  event_count;
  logic [11:0]  slot_xing;
  logic         xing_valid, half;
  logic [1:0]   xing_phase;
  logic [3:0]   blank;
  logic [191:0] arrival;
  logic         measure_done, resync_done, resync_refused;
  logic [6:0]   word_count_left, word_count_right;
  logic         count_valid_left, count_valid_right;

  event_timing #(
    .LANE_PRESENT (24'b1101_1111_1101_1111_1111_1111)
  ) dut (
    .clk_core          (clk_core),
    .rst_por_n         (rst_por_n),
    .rst_core_n        (rst_core_n),
    .ref_toggle        (ref_toggle),
    .resync            (resync),
    .measure           (measure),
    .ref_lane          (ref_lane),
    .slot_offset       (slot_offset),
    .xing_trim         (xing_trim),
    .lane_locked       (lane_locked),
    .measure_req_left  (measure_req_left),
    .measure_req_right (measure_req_right),
    .measure_ack_left  (measure_ack_left),
    .measure_ack_right (measure_ack_right),
    .arrival_left      (snapshot_left),
    .arrival_right     (snapshot_right),
    .lane_head_xing    (lane_head_xing),
    .lane_head_valid   (lane_head_valid),
    .slot              (slot),
    .slot_zero         (slot_zero),
    .slot_zero_pulse   (slot_zero_pulse),
    .event_count       (event_count),
    .slot_xing         (slot_xing),
    .xing_valid        (xing_valid),
    .half              (half),
    .xing_phase        (xing_phase),
    .blank             (blank),
    .arrival           (arrival),
    .measure_done      (measure_done),
    .resync_done       (resync_done),
    .resync_refused    (resync_refused)
  );

  word_timing left_timing (
    .clk_word        (clk_word),
    .rst_word_n      (rst_word_left_n),
    .slot_zero_pulse (slot_zero_pulse),
    .word_count      (word_count_left),
    .count_valid     (count_valid_left)
  );

  word_timing right_timing (
    .clk_word        (clk_word),
    .rst_word_n      (rst_word_right_n),
    .slot_zero_pulse (slot_zero_pulse),
    .word_count      (word_count_right),
    .count_valid     (count_valid_right)
  );

  sync_snapshot #(.WIDTH(96)) left_snapshot (
    .clk         (clk_word),
    .enable      (1'b1),
    .rst_n       (rst_por_n),
    .hold        (!rst_word_left_n),
    .request     (measure_req_left),
    .data_in     (stamps_left),
    .acknowledge (measure_ack_left),
    .data_out    (snapshot_left)
  );

  sync_snapshot #(.WIDTH(96)) right_snapshot (
    .clk         (clk_word),
    .enable      (1'b1),
    .rst_n       (rst_por_n),
    .hold        (!rst_word_right_n),
    .request     (measure_req_right),
    .data_in     (stamps_right),
    .acknowledge (measure_ack_right),
    .data_out    (snapshot_right)
  );

  // receiver timestamps: the word count of the word that holds a frame's first bit. Lane 3
  // carries the reference arrival, lane 20 another one and lane 5 a fixed value.
  logic [7:0] stamp_reference = '0;
  logic [7:0] stamp_other = '0;

  always @(posedge clk_word) begin
    int start;
    start = int'($time);
    #1;
    if (((reference_arrival - start) % EVENT_TIME + EVENT_TIME) % EVENT_TIME < 12)
      stamp_reference = {count_valid_left, word_count_left};
    if (((other_arrival - start) % EVENT_TIME + EVENT_TIME) % EVENT_TIME < 12)
      stamp_other = {count_valid_right, word_count_right};
  end

  always_comb begin
    stamps_left = '0;
    stamps_left[3*8 +: 8] = stamp_reference;
    stamps_left[5*8 +: 8] = {1'b1, 7'd77};
    stamps_right = '0;
    stamps_right[(20-12)*8 +: 8] = stamp_other;
  end

  // slot zero times and word alignment after the counters settle
  int zero_time = -1;
  int word_errors = 0;

  always @(posedge clk_core) begin
    #1;
    if (slot == 6'd0)
      zero_time = int'($time) - 1;
    if (blank == 4'b0000 && rst_word_left_n && count_valid_left && word_count_left != {slot, 1'b0})
      word_errors++;
  end

  task automatic pulse_resync();
    @(posedge clk_core) resync <= 1'b1;
    @(posedge clk_core) resync <= 1'b0;
  endtask

  task automatic pulse_measure();
    @(posedge clk_core) measure <= 1'b1;
    @(posedge clk_core) measure <= 1'b0;
  endtask

  // core cycles from a measure command to measure_done, with the right side put into reset one
  // word after the core takes the command when reset_late is set
  task automatic timed_measure(input bit reset_late, output int cycles);
    fork
      pulse_measure();
      if (reset_late) begin
        repeat (2) @(posedge clk_core);
        #13 rst_word_right_n = 1'b0;
      end
    join
    for (cycles = 1; cycles < 400; cycles++) begin
      @(posedge clk_core);
      #1;
      if (measure_done) break;
    end
  endtask

  // waits for a resync to finish; returns 1 when done, 0 when refused
  task automatic run_resync(output bit done);
    int cycles;
    pulse_resync();
    done = 1'b0;
    for (cycles = 0; cycles < 400; cycles++) begin
      @(posedge clk_core);
      #1;
      if (resync_refused) break;
      if (resync_done) begin
        done = 1'b1;
        break;
      end
    end
  endtask

  task automatic wait_slot(int value);
    do @(posedge clk_core); while (slot != 6'(value));
    #1;
  endtask

endmodule

module tb_event_timing;

  localparam int EVENT_TIME = 96 * 12;
  localparam int REF_PHASE = 12;

  // reference rising edges at REF_PHASE + 36j, ref_toggle flips on the falling edges
  logic reference_clock = 1'b0;
  logic ref_toggle = 1'b0;

  initial begin
    #(REF_PHASE);
    forever begin
      reference_clock = 1'b1;
      #18 reference_clock = 1'b0;
      ref_toggle = !ref_toggle;
      #18;
    end
  end

  int         arrival_time;
  int         other_time;
  logic [4:0] ref_lane = 5'd3;
  logic [5:0] slot_offset = '0;
  logic [1:0] xing_trim = '0;
  logic [23:0] lane_locked = 24'h000008;
  int errors = 0;
  bit fault;

  // bench a has core edges on the even reference edges, bench b half a core cycle later on the
  // odd ones, bench c is a power-up with the slot counter released one cycle later
  timing_bench #(.CORE_PHASE(0),  .RELEASE_CYCLES(0)) bench_a (
    .ref_toggle(ref_toggle), .reference_arrival(arrival_time), .other_arrival(other_time),
    .ref_lane(ref_lane), .slot_offset(slot_offset), .xing_trim(xing_trim), .lane_locked(lane_locked));
  timing_bench #(.CORE_PHASE(12), .RELEASE_CYCLES(0)) bench_b (
    .ref_toggle(ref_toggle), .reference_arrival(arrival_time), .other_arrival(other_time),
    .ref_lane(ref_lane), .slot_offset(slot_offset), .xing_trim(xing_trim), .lane_locked(lane_locked));
  timing_bench #(.CORE_PHASE(0),  .RELEASE_CYCLES(1)) bench_c (
    .ref_toggle(ref_toggle), .reference_arrival(arrival_time), .other_arrival(other_time),
    .ref_lane(ref_lane), .slot_offset(slot_offset), .xing_trim(xing_trim), .lane_locked(lane_locked));

  task automatic check(string name, bit condition);
    if (!condition) begin
      errors++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  // expected output position: the word holding the arrival, rounded down to the crossing grid
  // after the trim, less two words per core cycle of offset; words start at 12 + 12k and the
  // reference rises at the start of every third word from word 0
  function automatic int expected_position(int arrival, int trim, int offset);
    int word, rounded;
    word = (arrival - 12) / 12;
    rounded = word - trim - modulo(word - trim, 3);
    return modulo(12 + 12 * (rounded - 2 * offset), EVENT_TIME);
  endfunction

  // crossing phase as the core should see it: words w with w = p mod 3 start on a rising edge
  function automatic logic [7:0] expected_stamp(int arrival, int zero_time);
    return {1'b1, 7'(modulo((arrival - 12) / 12 - (zero_time - 12) / 12, 96))};
  endfunction

  function automatic int expected_phase(int zero_time);
    return modulo((REF_PHASE - zero_time) / 12, 3);
  endfunction

  int position_a, position_b, position_c;

  task automatic resync_all(string name, int arrival, int trim, int offset);
    bit done_a, done_b, done_c;
    arrival_time = arrival;
    xing_trim = 2'(trim);
    slot_offset = 6'(offset);
    repeat (2 * 96) @(posedge bench_a.clk_core);
    fork
      bench_a.run_resync(done_a);
      bench_b.run_resync(done_b);
      bench_c.run_resync(done_c);
    join
    check($sformatf("%s: resync done", name), done_a && done_b && done_c);
    repeat (2 * 48) @(posedge bench_a.clk_core);
    position_a = modulo(bench_a.zero_time + 12 * bench_a.half, EVENT_TIME);
    position_b = modulo(bench_b.zero_time + 12 * bench_b.half, EVENT_TIME);
    position_c = modulo(bench_c.zero_time + 12 * bench_c.half, EVENT_TIME);
    $display("%s: arrival %0d, output positions %0d %0d %0d, half %0d %0d %0d, expected %0d", name,
             modulo(arrival, EVENT_TIME), position_a, position_b, position_c, bench_a.half, bench_b.half,
             bench_c.half, expected_position(arrival, trim, offset));
    check($sformatf("%s: same position on both reference alignments", name), position_a == position_b);
    check($sformatf("%s: same position after a later power-up", name), position_a == position_c);
    check($sformatf("%s: position as the rounding rule gives", name),
          position_a == expected_position(arrival, trim, offset) + (fault ? 12 : 0));
    check($sformatf("%s: output on the crossing grid, less the offset", name),
          modulo(position_a + 24 * offset - REF_PHASE, 36) == 0);
  endtask

  initial begin
    bit done;
    int arrival_word_edge;
    fault = $test$plusargs("fault");
    arrival_time = 12 + 12 * 40 + 5;
    other_time = 12 + 12 * 50 + 3;
    repeat (400) @(posedge bench_a.clk_core);

    // crossing phase on all benches
    check($sformatf("phase a %0d expected %0d", bench_a.xing_phase, expected_phase(bench_a.zero_time)),
          int'(bench_a.xing_phase) == expected_phase(bench_a.zero_time));
    check($sformatf("phase b %0d expected %0d", bench_b.xing_phase, expected_phase(bench_b.zero_time)),
          int'(bench_b.xing_phase) == expected_phase(bench_b.zero_time));
    check($sformatf("phase c %0d expected %0d", bench_c.xing_phase, expected_phase(bench_c.zero_time)),
          int'(bench_c.xing_phase) == expected_phase(bench_c.zero_time));
    $display("crossing phase before resync: a %0d, b %0d, c %0d", bench_a.xing_phase, bench_b.xing_phase,
             bench_c.xing_phase);

    // refusals: absent lane, unlocked lane, lane number past 23
    ref_lane = 5'd13;
    lane_locked = 24'hFFFFFF;
    bench_a.run_resync(done);
    check("refused for an absent reference lane", !done && bench_a.blank == 4'b1111 && !bench_a.xing_valid);
    ref_lane = 5'd3;
    lane_locked = 24'hFFFFF7;
    bench_a.run_resync(done);
    check("refused for an unlocked reference lane", !done);
    ref_lane = 5'd30;
    lane_locked = 24'hFFFFFF;
    bench_a.run_resync(done);
    check("refused for lane 30", !done);
    // lane 4 is locked but has no arrival
    ref_lane = 5'd4;
    bench_a.run_resync(done);
    check("refused for a reference lane without arrival", !done);
    $display("refusals checked");

    // measure with both word sides, then with the right side in reset
    ref_lane = 5'd3;
    lane_locked = 24'h000008;
    bench_a.pulse_measure();
    wait (bench_a.measure_done === 1'b1);
    #1;
    check("measure lane 3", bench_a.arrival[3*8 +: 8] == (expected_stamp(arrival_time, bench_a.zero_time) ^ 8'(fault)));
    check("measure lane 5", bench_a.arrival[5*8 +: 8] == {1'b1, 7'd77});
    check("measure lane 20", bench_a.arrival[20*8 +: 8] == expected_stamp(other_time, bench_a.zero_time));
    // in a reset of the right side every measure ends at the time-out, at either request level
    // and when the reset comes just after the command, and the first one after the release is
    // answered at once
    begin
      int cycles;
      for (int round = 0; round < 3; round++) begin
        if (round < 2) begin
          bench_a.rst_word_right_n = 1'b0;
          bench_a.timed_measure(1'b0, cycles);
          check($sformatf("measure %0d with the right side in reset ends after %0d cycles", round, cycles),
                cycles >= 256 && bench_a.arrival[20*8 +: 8] == 8'h00 &&
                bench_a.arrival[3*8 +: 8] == expected_stamp(arrival_time, bench_a.zero_time));
          bench_a.timed_measure(1'b0, cycles);
          check($sformatf("second measure %0d in the same reset ends after %0d cycles", round, cycles),
                cycles >= 256 && bench_a.arrival[20*8 +: 8] == 8'h00);
        end else begin
          bench_a.timed_measure(1'b1, cycles);
          check($sformatf("measure with the right reset one word after it ends after %0d cycles", cycles),
                cycles >= 256 && bench_a.arrival[20*8 +: 8] == 8'h00);
        end
        repeat (20) @(posedge bench_a.clk_core);
        bench_a.rst_word_right_n = 1'b1;
        repeat (20) @(posedge bench_a.clk_core);
        bench_a.timed_measure(1'b0, cycles);
        check($sformatf("measure after the release ends after %0d cycles", cycles), cycles < 16);
        // one more measure, so that the second round starts from the other request level
        if (round == 0)
          bench_a.timed_measure(1'b0, cycles);
        $display("measure round %0d: right request level %b after it", round, bench_a.measure_req_right);
      end
    end
    $display("measure checked");

    // resync with only the reference lane locked, then seeding and the crossing sequence
    lane_locked = 24'h000008;
    bench_a.lane_head_valid[3] = 1'b1;
    bench_a.lane_head_xing[3*12 +: 12] = 12'd3500;
    resync_all("resync", arrival_time, 0, 0);
    check("word counters follow the new slot zero", bench_a.word_errors == 0);
    bench_a.run_resync(done);
    check("crossing number not valid after the jump", !bench_a.xing_valid);
    bench_a.wait_slot(30);
    check($sformatf("crossing number %0d seeded from the reference lane", bench_a.slot_xing),
          bench_a.xing_valid && bench_a.slot_xing == 12'd3500);
    bench_a.wait_slot(1);
    check($sformatf("crossing number %0d after seeding and one event", bench_a.slot_xing),
          bench_a.slot_xing == 12'd3532);
    bench_a.wait_slot(1);
    check($sformatf("crossing number %0d wraps at the orbit", bench_a.slot_xing), bench_a.slot_xing == 12'd0);

    // blank requests: every event in flight at the jump and the seeding event
    begin
      logic [3:0] seen [6];
      bench_a.run_resync(done);
      for (int i = 0; i < 6; i++) begin
        bench_a.wait_slot(40);
        seen[i] = bench_a.blank;
      end
      $display("blank at slot 40 of the events after a jump: %b %b %b %b %b %b", seen[0], seen[1], seen[2],
               seen[3], seen[4], seen[5]);
      check("blank sequence after a jump", seen[0] == 4'b1111 && seen[1] == 4'b1110 && seen[2] == 4'b1100 &&
            seen[3] == 4'b1000 && seen[4] == 4'b0000);
    end

    // blank requests after a core datapath reset
    bench_a.wait_slot(10);
    bench_a.rst_core_n = 1'b0;
    repeat (5) @(posedge bench_a.clk_core);
    bench_a.rst_core_n = 1'b1;
    bench_a.wait_slot(40);
    check("blank after a core reset", bench_a.blank == 4'b1111);
    bench_a.wait_slot(40);
    check("blank shifts out after a core reset", bench_a.blank == 4'b1110);

    // case 1 and 3: arrivals on both sides of a word boundary inside one crossing
    arrival_word_edge = 12 + 12 * 49;
    resync_all("word boundary, early side", arrival_word_edge - 1, 0, 0);
    begin
      int early;
      early = position_a;
      resync_all("word boundary, late side", arrival_word_edge + 1, 0, 0);
      check("arrivals on both sides of a word boundary give the same slot phase", position_a == early);
    end

    // a crossing boundary moves the output by a crossing until the trim moves the rounding
    arrival_word_edge = 12 + 12 * 48;
    begin
      int early, late;
      resync_all("crossing boundary, trim 0, early side", arrival_word_edge - 1, 0, 0);
      early = position_a;
      resync_all("crossing boundary, trim 0, late side", arrival_word_edge + 1, 0, 0);
      late = position_a;
      check("trim 0 splits arrivals at a crossing boundary by 3 words", modulo(late - early, EVENT_TIME) == 36);
      resync_all("crossing boundary, trim 1, early side", arrival_word_edge - 1, 1, 0);
      early = position_a;
      resync_all("crossing boundary, trim 1, late side", arrival_word_edge + 1, 1, 0);
      check("trim 1 puts both arrivals in one crossing", position_a == early);
    end

    // offsets and every arrival word of two crossings on all benches
    resync_all("offset -24", 12 + 12 * 10 + 7, 2, -24);
    resync_all("offset 23", 12 + 12 * 90 + 2, 0, 23);
    for (int w = 60; w < 66; w++)
      resync_all($sformatf("arrival word %0d", w), 12 + 12 * w + 6, 0, 3);

    // the rounding takes several cycles, so a resync issued late in an event may jump one event
    // later; from every issue slot the new slot zero must land where the rule puts it
    for (int s = 0; s < 48; s++) begin
      bench_a.wait_slot(s);
      resync_all($sformatf("issued at slot %0d", s), (s % 2 == 0) ? 12 + 12 * 20 + 4 : 12 + 12 * 71 + 8, 1, -5);
    end

    check("word counters stayed aligned", bench_a.word_errors == 0 && bench_b.word_errors == 0 &&
          bench_c.word_errors == 0);
    if (errors == 0) $display("PASS tb_event_timing");
    else $display("FAIL tb_event_timing errors=%0d", errors);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL tb_event_timing timeout");
    $finish;
  end

endmodule
