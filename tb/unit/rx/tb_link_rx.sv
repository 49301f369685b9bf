`timescale 1ns / 1ps

module tb_link_rx;

  localparam int WORDS = 96;
  localparam int FRAME = 384;
  localparam int LEAD_EVENTS = 4;
  localparam int NONE = -1000;
  localparam logic [7:0] MARKER_BITS = 8'hBC;

  logic        clk_word = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_word_n = 1'b0;
  logic [3:0]  rx_word = '0;
  logic [6:0]  delay_tap;
  logic [6:0]  word_count;
  logic        count_valid;
  logic        slot_zero_pulse = 1'b0;
  logic        buf_we;
  logic [5:0]  buf_addr;
  logic [20:0] buf_wdata;
  logic        locked;
  logic [6:0]  arrival;
  logic        arrival_valid;
  logic        crc_error, lock_loss, window_error, sequence_error;

  always #5 clk_word = !clk_word;

  word_timing timing (
    .clk_word        (clk_word),
    .rst_word_n      (rst_word_n),
    .slot_zero_pulse (slot_zero_pulse),
    .word_count      (word_count),
    .count_valid     (count_valid)
  );

  link_rx dut (
    .clk_word       (clk_word),
    .rst_n          (rst_n),
    .rx_word        (rx_word),
    .delay_tap      (delay_tap),
    .word_count     (word_count),
    .count_valid    (count_valid),
    .good_frames    (4'd2),
    .buf_we         (buf_we),
    .buf_addr       (buf_addr),
    .buf_wdata      (buf_wdata),
    .locked         (locked),
    .arrival        (arrival),
    .arrival_valid  (arrival_valid),
    .crc_error      (crc_error),
    .lock_loss      (lock_loss),
    .window_error   (window_error),
    .sequence_error (sequence_error)
  );

  // word grid: cycle c is word c mod 96, the pulse stands for the core flop high in slot 47
  int cycle = 0;

  always @(posedge clk_word) begin
    cycle <= cycle + 1;
    slot_zero_pulse <= ((cycle + 1) % WORDS) >= WORDS - 2;
  end

  // scenario
  int    errors = 0;
  bit    fault;
  int    slip;
  int    offset;
  int    eye_low, eye_high;
  int    stream_start;
  int    cut_bit;
  int    start_after_cut;
  int    crc_bad_frame, no_marker_frame, jump_frame;
  int    stop_from, stop_to;
  int    garbage_frame, garbage_cell;
  int    masked_first, masked_last;
  int    resume_frame;
  bit    expect_delivery;
  int    first_frame;
  int    last_checked;
  int    delivered_frames;
  int    expected_crc_frame;
  int    base_event;
  bit    measure_delays;

  function automatic int xing_of(int n);
    int value;
    value = (100 + 32 * n + (n >= jump_frame ? 64 : 0)) % 3564;
    return value < 0 ? value + 3564 : value;
  endfunction

  // marker pattern in the cells: in every byte from frame bit 20 on (fixed), or once, one word
  // further on in every frame from bit 20 to bit 348 and then back (drifting)
  localparam int PLANT_NONE = 0;
  localparam int PLANT_FIXED = 1;
  localparam int PLANT_DRIFT = 2;
  localparam int DRIFT_PLACES = 83;

  int plant_kind = PLANT_NONE;
  int plant_base;
  int plant_switch;
  int plant_base_late;

  function automatic int drift_position(int n);
    int step;
    step = (n - (n >= plant_switch ? plant_base_late : plant_base)) % DRIFT_PLACES;
    return 20 + 4 * (step < 0 ? step + DRIFT_PLACES : step);
  endfunction

  function automatic logic [6:0] energy_of(int n, int c);
    logic [31:0] h;
    logic [6:0] energy;
    int position, start;
    h = 32'(n) * 32'd2654435761 + 32'(c) * 32'd40503 + 32'd12345;
    h = h ^ (h >> 13);
    h = h * 32'd2246822519;
    h = h ^ (h >> 16);
    energy = h[4:2] < 3'd3 ? h[14:8] : 7'd0;
    for (int k = 6; k >= 0; k--) begin
      position = 20 + 7 * c + (6 - k);
      if (plant_kind == PLANT_FIXED && position < 356)
        energy[k] = MARKER_BITS[7 - (position - 20) % 8];
      if (plant_kind == PLANT_DRIFT) begin
        start = drift_position(n);
        if (position >= start && position < start + 8)
          energy[k] = MARKER_BITS[7 - (position - start)];
      end
    end
    return energy;
  endfunction

  function automatic logic [15:0] crc_bits(logic [383:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 8; k < 368; k++) begin
      if (crc[15] ^ frame[383 - k])
        crc = (crc << 1) ^ 16'h1021;
      else
        crc = crc << 1;
    end
    return crc;
  endfunction

  logic [383:0] cached_frame;
  int           cached_number = NONE;

  function automatic logic [383:0] build_frame(int n);
    logic [383:0] frame;
    frame = '0;
    frame[383 -: 8] = 8'hBC;
    frame[375 -: 12] = 12'(xing_of(n));
    for (int c = 0; c < 48; c++)
      frame[363 - 7 * c -: 7] = energy_of(n, c);
    frame[15:0] = crc_bits(frame);
    return frame;
  endfunction

  function automatic bit stream_bit(int g);
    int start, relative, n, k;
    bit value;
    start = g >= cut_bit ? start_after_cut : stream_start;
    relative = g - start + 1000 * FRAME;
    n = relative / FRAME - 1000;
    k = relative % FRAME;
    if (n != cached_number) begin
      cached_frame = build_frame(n);
      cached_number = n;
    end
    value = cached_frame[383 - k];
    if (n == crc_bad_frame && k == 383)
      value = !value;
    if (n == no_marker_frame && k < 8)
      value = 1'b0;
    return value;
  endfunction

  // eye model: a tap outside the eye flips a quarter of the bits once the tap has settled
  logic [6:0] tap_seen [8];

  always @(posedge clk_word) begin
    tap_seen[0] <= delay_tap;
    for (int i = 1; i < 8; i++)
      tap_seen[i] <= tap_seen[i-1];
  end

  always @(negedge clk_word) begin
    logic [3:0] word;
    for (int i = 0; i < 4; i++)
      word[3 - i] = stream_bit(4 * cycle + i);
    if (tap_seen[7] !== 7'bx && (int'(tap_seen[7]) < eye_low || int'(tap_seen[7]) > eye_high))
      for (int i = 0; i < 4; i++)
        if ($urandom % 4 == 0)
          word[i] = !word[i];
    if (cycle >= stop_from && cycle < stop_to)
      word = '0;
    rx_word <= word;
  end

  // elastic buffer model and the core's read times: cell t is read at the edge that starts
  // word 44 + 2t of its event
  logic [20:0] memory [48];
  int          written_at [48];
  int          write_offset_min [48];
  int          write_offset_max [48];
  int          read_margin_min = 1000;

  // relock: first write of a valid cell 0 after the start of the measurement
  bit relock_case = 1'b0;
  int relock_start;
  int relock_done;

  always @(posedge clk_word)
    if (relock_case && relock_done == NONE && cycle >= relock_start && buf_we === 1'b1 &&
        buf_addr == 6'd0 && buf_wdata[19] === 1'b1)
      relock_done = cycle;

  always @(posedge clk_word)
    if (buf_we === 1'b1 && buf_addr < 48) begin
      memory[buf_addr] <= buf_wdata;
      written_at[buf_addr] <= cycle;
      if (buf_wdata[19] && rst_n && measure_delays) begin
        int n, delay;
        n = (cycle - stream_start / 4) / WORDS;
        if (int'(buf_wdata[18:7]) != xing_of(n))
          n--;
        delay = cycle - (stream_start / 4 + n * WORDS);
        if (delay < write_offset_min[buf_addr]) write_offset_min[buf_addr] = delay;
        if (delay > write_offset_max[buf_addr]) write_offset_max[buf_addr] = delay;
      end
    end

  function automatic bit expect_delivered(int n);
    if (!expect_delivery || first_frame == NONE || n < first_frame)
      return 1'b0;
    if (relock_case && masked_first != NONE && n >= masked_first)
      return resume_frame != NONE && n >= resume_frame;
    if (n >= masked_first && n <= masked_last)
      return 1'b0;
    // a false marker in the data can cost hunt one more frame per try, two are allowed
    if (n > masked_last && n <= masked_last + 2)
      return resume_frame != NONE && n >= resume_frame;
    return 1'b1;
  endfunction

  always @(posedge clk_word) begin
    int w, t, event_number, n;
    logic [20:0] entry;
    w = (cycle + 1) % WORDS;
    if (rst_n && w % 2 == 0) begin
      t = w >= 44 ? (w - 44) / 2 : (w + 52) / 2;
      event_number = (cycle + 1) / WORDS - (w >= 44 ? 0 : 1);
      n = event_number - base_event;
      entry = memory[t];
      if (first_frame == NONE && t == 0 && entry[19] === 1'b1 && int'(entry[18:7]) == xing_of(n))
        first_frame = n;
      if (first_frame != NONE && resume_frame == NONE && t == 0 && n > masked_last &&
          n <= masked_last + 2 && entry[19] === 1'b1 && int'(entry[18:7]) == xing_of(n))
        resume_frame = n;
      if (relock_case && first_frame != NONE && masked_first != NONE && resume_frame == NONE &&
          t == 0 && n >= masked_first && entry[19] === 1'b1 && int'(entry[18:7]) == xing_of(n))
        resume_frame = n;
      if (first_frame != NONE && n >= first_frame) begin
        last_checked = n;
        if (expect_delivered(n)) begin
          if (cycle - written_at[t] < read_margin_min)
            read_margin_min = cycle - written_at[t];
          if (entry[19] !== 1'b1 || int'(entry[18:7]) != xing_of(n) ||
              (entry[6:0] !== (energy_of(n, t) ^ 7'(fault)) && !(n == garbage_frame && t >= garbage_cell)) ||
              (t == 47 && entry[20] !== (n == expected_crc_frame))) begin
            errors++;
            if (errors < 10)
              $display("FAIL frame %0d cell %0d entry %h expected xing %0d energy %0d", n, t, entry,
                       xing_of(n), energy_of(n, t));
          end
          if (t == 47)
            delivered_frames++;
        end else if (entry[19] === 1'b1 && int'(entry[18:7]) == xing_of(n)) begin
          errors++;
          if (errors < 10)
            $display("FAIL frame %0d cell %0d delivered while masked", n, t);
        end
      end
    end
  end

  // event toggles
  int crc_events, loss_events, window_events, sequence_events;
  logic [3:0] toggles_seen;

  always @(posedge clk_word) begin
    if (rst_n) begin
      if (crc_error !== toggles_seen[0]) crc_events++;
      if (lock_loss !== toggles_seen[1]) loss_events++;
      if (window_error !== toggles_seen[2]) window_events++;
      if (sequence_error !== toggles_seen[3]) sequence_events++;
    end
    toggles_seen <= {sequence_error, window_error, lock_loss, crc_error};
  end

  task automatic check(string name, bit condition);
    if (!condition) begin
      errors++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic start_case(int bit_slip, int arrival_word, int low, int high);
    rst_n = 1'b0;
    slip = bit_slip;
    offset = arrival_word;
    eye_low = low;
    eye_high = high;
    measure_delays = 1'b0;
    repeat (4) @(posedge clk_word);
    wait (cycle % WORDS == 0);
    base_event = cycle / WORDS + LEAD_EVENTS;
    stream_start = 4 * (WORDS * base_event + arrival_word) + bit_slip;
    cut_bit = 1 << 30;
    start_after_cut = stream_start;
    crc_bad_frame = NONE;
    no_marker_frame = NONE;
    jump_frame = 1 << 20;
    stop_from = 0;
    stop_to = 0;
    garbage_frame = NONE;
    garbage_cell = 48;
    masked_first = NONE;
    masked_last = NONE;
    resume_frame = NONE;
    relock_case = 1'b0;
    relock_start = NONE;
    relock_done = NONE;
    expected_crc_frame = NONE;
    expect_delivery = arrival_word >= -4 && arrival_word <= 24;
    first_frame = NONE;
    last_checked = NONE;
    delivered_frames = 0;
    cached_number = NONE;
    crc_events = 0;
    loss_events = 0;
    window_events = 0;
    sequence_events = 0;
    rst_n = 1'b1;
  endtask

  task automatic wait_frames(int frames);
    repeat (frames * WORDS) @(posedge clk_word);
  endtask

  task automatic wait_delivery(string name, int bound);
    int waited;
    waited = 0;
    while (first_frame == NONE && waited < bound) begin
      wait_frames(1);
      waited++;
    end
    check($sformatf("%s: lane delivers within %0d frames", name, bound), first_frame != NONE);
  endtask

  task automatic expect_counts(string name, int crc, int loss, int window, int sequences);
    check($sformatf("%s: crc_error events %0d, expected %0d", name, crc_events, crc), crc_events == crc);
    check($sformatf("%s: lock_loss events %0d, expected %0d", name, loss_events, loss), loss_events == loss);
    check($sformatf("%s: window_error events %0d, expected %0d", name, window_events, window),
          window_events == window);
    check($sformatf("%s: sequence_error events %0d, expected %0d", name, sequence_events, sequences),
          sequence_events == sequences);
  endtask

  int case_errors;

  // relock bounds of the specification for any cell data, in words
  localparam int RESET_BOUND = 23255;
  localparam int LOSS_BOUND = 32582;
  int relock_worst [2][2];

  task automatic wait_relock(string name, int bound);
    while (relock_done == NONE && cycle < relock_start + bound + 2 * WORDS)
      wait_frames(1);
    check($sformatf("%s: relock in %0d words, bound %0d", name,
                    relock_done == NONE ? -1 : relock_done - relock_start, bound),
          relock_done != NONE && relock_done - relock_start <= bound);
  endtask

  // lane reset with the eye closure at tap 0, so that two acquisitions search without a phase
  task automatic marker_reset_case(string name, int kind, int base);
    plant_kind = kind;
    plant_base = base;
    plant_switch = 1 << 20;
    start_case(1, 4, 3, 100);
    relock_case = 1'b1;
    relock_start = cycle;
    wait_relock(name, RESET_BOUND);
    wait_frames(6);
    check($sformatf("%s: locked", name), locked);
    check($sformatf("%s: five frames delivered", name), delivered_frames >= 5);
    if (relock_done != NONE && relock_done - relock_start > relock_worst[kind - 1][0])
      relock_worst[kind - 1][0] = relock_done - relock_start;
    $display("%s: relock after the lane reset in %0d words", name,
             relock_done == NONE ? -1 : relock_done - relock_start);
    report_case(name);
  endtask

  // loss of lock; with move_eye the old tap lies in the new closure, so HUNT and two
  // acquisitions of the scan search without a phase
  task automatic marker_loss_case(string name, int kind, int base, bit move_eye);
    int old_tap;
    plant_kind = kind;
    plant_base = base;
    plant_switch = 1 << 20;
    start_case(2, 8, 20, 127);
    wait_delivery(name, RESET_BOUND / WORDS + 8);
    no_marker_frame = first_frame + 4;
    masked_first = no_marker_frame;
    masked_last = no_marker_frame;
    relock_case = 1'b1;
    relock_start = stream_start / 4 + WORDS * no_marker_frame;
    plant_base_late = base + no_marker_frame;
    plant_switch = no_marker_frame;
    // the word of the missed marker can still hold the last bits of the frame before
    wait (cycle >= relock_start + 1);
    old_tap = delay_tap;
    if (move_eye) begin
      eye_low = 3;
      eye_high = old_tap - 6;
    end
    wait_relock(name, LOSS_BOUND);
    wait_frames(6);
    check($sformatf("%s: locked", name), locked);
    check($sformatf("%s: delivery resumed", name), resume_frame != NONE);
    expect_counts(name, 0, 1, 0, 0);
    if (relock_done != NONE && relock_done - relock_start > relock_worst[kind - 1][1])
      relock_worst[kind - 1][1] = relock_done - relock_start;
    $display("%s: relock after the loss of lock at tap %0d in %0d words, tap now %0d", name, old_tap,
             relock_done == NONE ? -1 : relock_done - relock_start, delay_tap);
    report_case(name);
  endtask

  task automatic report_case(string name);
    $display("%s %s: first delivered frame %0d, frames delivered %0d, tap %0d, arrival %0d, relock frames beyond the rule %0d",
             errors == case_errors ? "pass" : "FAIL", name, first_frame, delivered_frames,
             delay_tap, arrival, resume_frame == NONE ? 0 : resume_frame - masked_last - 1);
    case_errors = errors;
  endtask

  initial begin
    int expected_tap, first_good, last_good;
    fault = $test$plusargs("fault");
    for (int i = 0; i < 48; i++) begin
      write_offset_min[i] = 1000;
      write_offset_max[i] = -1000;
    end
    case_errors = 0;
    repeat (3) @(posedge clk_word);
    rst_word_n = 1'b1;
    repeat (200) @(posedge clk_word);
    check("word_timing follows the pulse", count_valid && int'(word_count) == cycle % WORDS);

    // bit slip offsets with an eye in the middle of the delay range
    for (int s = 0; s < 4; s++) begin
      start_case(s, 6, 37, 90);
      measure_delays = 1'b1;
      wait_delivery($sformatf("slip %0d", s), 80);
      wait_frames(12);
      first_good = 40;
      last_good = 88;
      expected_tap = (first_good + last_good) / 2;
      check($sformatf("slip %0d: tap %0d, expected %0d", s, delay_tap, expected_tap),
            int'(delay_tap) == expected_tap);
      check($sformatf("slip %0d: arrival", s), arrival_valid && arrival == 7'd6);
      check($sformatf("slip %0d: locked", s), locked);
      check($sformatf("slip %0d: twelve frames delivered", s), delivered_frames >= 12);
      expect_counts($sformatf("slip %0d", s), 0, 0, 0, 0);
      report_case($sformatf("slip %0d", s));
    end

    // eye at the low end of the range
    start_case(1, 3, 0, 29);
    wait_delivery("low eye", 80);
    wait_frames(4);
    check($sformatf("low eye: tap %0d, expected 14", delay_tap), delay_tap == 7'd14);
    report_case("low eye");

    // eyes that reach the top of the sweep, within 1.5 taps of their middle
    for (int top = 121; top <= 127; top += 3) begin
      start_case(top % 4, 3, top - 77, top);
      wait_delivery($sformatf("eye to tap %0d", top), 80);
      wait_frames(4);
      check($sformatf("eye %0d to %0d: tap %0d, middle %0.1f", top - 77, top, delay_tap, top - 38.5),
            2 * int'(delay_tap) >= 2 * top - 80 && 2 * int'(delay_tap) <= 2 * top - 74);
      report_case($sformatf("eye to tap %0d", top));
    end

    // window edges
    start_case(2, -4, 20, 127);
    wait_delivery("window -4", 80);
    wait_frames(6);
    check("window -4: arrival 92", arrival == 7'd92);
    expect_counts("window -4", 0, 0, 0, 0);
    report_case("window -4");

    start_case(3, 24, 20, 127);
    wait_delivery("window +24", 80);
    wait_frames(6);
    check("window +24: arrival 24", arrival == 7'd24);
    expect_counts("window +24", 0, 0, 0, 0);
    report_case("window +24");

    for (int edge_case = 0; edge_case < 2; edge_case++) begin
      int word;
      word = edge_case == 0 ? -5 : 25;
      start_case(0, word, 20, 127);
      for (int i = 0; i < 80 && locked !== 1'b1; i++)
        wait_frames(1);
      wait_frames(10);
      check($sformatf("window %0d: no delivery", word), first_frame == NONE && delivered_frames == 0);
      check($sformatf("window %0d: locked", word), locked);
      check($sformatf("window %0d: window errors %0d", word, window_events), window_events >= 9);
      expect_counts($sformatf("window %0d", word), 0, 0, window_events, 0);
      report_case($sformatf("window %0d", word));
    end

    // crc error in a delivered frame: delivered and flagged, then two frames masked
    start_case(1, 10, 20, 127);
    wait_delivery("crc error", 80);
    crc_bad_frame = first_frame + 4;
    expected_crc_frame = crc_bad_frame;
    masked_first = crc_bad_frame + 1;
    masked_last = crc_bad_frame + 2;
    wait_frames(12);
    expect_counts("crc error", 1, 0, 0, 0);
    check("crc error: relocked", locked);
    report_case("crc error");

    // missing marker: that frame is masked at once and the lane relocks through hunt
    start_case(2, 0, 20, 127);
    wait_delivery("missing marker", 80);
    no_marker_frame = first_frame + 4;
    masked_first = no_marker_frame;
    masked_last = no_marker_frame + 2;
    wait_frames(12);
    expect_counts("missing marker", 0, 1, 0, 0);
    check("missing marker: relocked", locked);
    report_case("missing marker");

    // crossing sequence error: delivered with its own number, then treated as a crc failure
    start_case(3, 12, 20, 127);
    wait_delivery("sequence error", 80);
    jump_frame = first_frame + 4;
    masked_first = jump_frame + 1;
    masked_last = jump_frame + 2;
    wait_frames(12);
    expect_counts("sequence error", 0, 0, 0, 1);
    report_case("sequence error");

    // truncated frame: 100 bits short, the next frames come 25 words early
    start_case(0, 24, 20, 127);
    wait_delivery("truncated frame", 80);
    garbage_frame = first_frame + 4;
    garbage_cell = 37;
    expected_crc_frame = garbage_frame;
    cut_bit = stream_start + FRAME * garbage_frame + 284;
    start_after_cut = stream_start - 100;
    masked_first = garbage_frame + 1;
    masked_last = garbage_frame + 3;
    wait_frames(12);
    expect_counts("truncated frame", 1, 1, 0, 0);
    check("truncated frame: arrival moved to word 95", arrival == 7'd95 && arrival_valid);
    report_case("truncated frame");

    // stopped lane that returns after 300 words, inside the hunt time
    start_case(1, 2, 20, 127);
    wait_delivery("stopped lane", 80);
    garbage_frame = first_frame + 4;
    garbage_cell = 10;
    expected_crc_frame = garbage_frame;
    stop_from = stream_start / 4 + WORDS * garbage_frame + 24;
    stop_to = stop_from + 300;
    masked_first = garbage_frame + 1;
    masked_last = garbage_frame + 5;
    wait_frames(14);
    expect_counts("stopped lane", 1, 1, 0, 0);
    check("stopped lane: relocked", locked);
    report_case("stopped lane");

    // marker pattern in the cell data
    relock_worst = '{'{0, 0}, '{0, 0}};
    marker_reset_case("fixed marker, lane reset", PLANT_FIXED, 0);
    for (int base = 0; base < 83; base += 41)
      marker_reset_case($sformatf("drifting marker %0d, lane reset", base), PLANT_DRIFT, base);
    marker_loss_case("fixed marker, loss at a good tap", PLANT_FIXED, 0, 1'b0);
    marker_loss_case("fixed marker, loss into the closure", PLANT_FIXED, 0, 1'b1);
    marker_loss_case("drifting marker, loss at a good tap", PLANT_DRIFT, 0, 1'b0);
    for (int base = 0; base < 83; base += 41)
      marker_loss_case($sformatf("drifting marker %0d, loss into the closure", base), PLANT_DRIFT, base, 1'b1);
    plant_kind = PLANT_NONE;
    $display("longest relock with the marker pattern in the cells, words: fixed %0d after a lane reset, %0d after a loss of lock; drifting %0d and %0d; bounds %0d and %0d",
             relock_worst[0][0], relock_worst[0][1], relock_worst[1][0], relock_worst[1][1],
             RESET_BOUND, LOSS_BOUND);

    $display("write delay from the first bit, words: cell 0 %0d..%0d, cell 1 %0d..%0d, cell 46 %0d..%0d, cell 47 %0d..%0d",
             write_offset_min[0], write_offset_max[0], write_offset_min[1], write_offset_max[1],
             write_offset_min[46], write_offset_max[46], write_offset_min[47], write_offset_max[47]);
    $display("smallest distance from a delivered write to its read: %0d words", read_margin_min);
    if (errors == 0) $display("PASS tb_link_rx");
    else $display("FAIL tb_link_rx errors=%0d", errors);
    $finish;
  end

endmodule
