`timescale 1ns / 1ps

// lane 0 is the reference lane, lane 1 carries the same crossing sequence one event and three
// words later, so it is locked and inside the window but always one crossing behind the slot
module tb_rx_chain;

  import tpg_timing_pkg::*;

  localparam int LANES = 2;
  localparam int FRAME = 384;
  localparam int NONE = -1000;

  logic clk_core = 1'b0;
  logic clk_word = 1'b0;
  logic reference_clock = 1'b0;
  logic ref_toggle = 1'b0;

  // word 12 units, core 24, reference 36, the reference rising with a core edge
  initial begin
    #12;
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
    #12;
    forever begin
      reference_clock = 1'b1;
      #18 reference_clock = 1'b0;
      ref_toggle = !ref_toggle;
      #18;
    end
  end

  logic rst_por_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_word_n = 1'b0;
  logic [LANES-1:0] lane_enable = '1;
  logic [LANES-1:0] lane_reset = '0;
  logic resync = 1'b0;
  logic measure = 1'b0;

  // event timing
  logic [5:0]   slot;
  logic         slot_zero, slot_zero_pulse, xing_valid, half;
  logic [31:0]  event_count;
  logic [11:0]  slot_xing;
  logic [1:0]   xing_phase;
  logic [3:0]   blank;
  logic [191:0] arrival_published;
  logic         measure_done, resync_done, resync_refused;
  logic         measure_req_left, measure_req_right, measure_ack_left;
  logic [95:0]  stamps, snapshot;
  logic [23:0]  locked_core;
  logic [287:0] head_xing_all;
  logic [23:0]  head_valid_all;
  logic [LANES-1:0] locked_word;

  event_timing timing (
    .clk_core          (clk_core),
    .rst_por_n         (rst_por_n),
    .rst_core_n        (rst_core_n),
    .ref_toggle        (ref_toggle),
    .resync            (resync),
    .measure           (measure),
    .ref_lane          (5'd0),
    .slot_offset       (6'd0),
    .xing_trim         (2'd0),
    .lane_locked       (locked_core),
    .measure_req_left  (measure_req_left),
    .measure_req_right (measure_req_right),
    .measure_ack_left  (measure_ack_left),
    .measure_ack_right (measure_req_right),
    .arrival_left      (snapshot),
    .arrival_right     (96'd0),
    .lane_head_xing    (head_xing_all),
    .lane_head_valid   (head_valid_all),
    .slot              (slot),
    .slot_zero         (slot_zero),
    .slot_zero_pulse   (slot_zero_pulse),
    .event_count       (event_count),
    .slot_xing         (slot_xing),
    .xing_valid        (xing_valid),
    .half              (half),
    .xing_phase        (xing_phase),
    .blank             (blank),
    .arrival           (arrival_published),
    .measure_done      (measure_done),
    .resync_done       (resync_done),
    .resync_refused    (resync_refused)
  );

  logic [6:0] word_count;
  logic       count_valid;

  word_timing word_side (
    .clk_word        (clk_word),
    .rst_word_n      (rst_word_n),
    .slot_zero_pulse (slot_zero_pulse),
    .word_count      (word_count),
    .count_valid     (count_valid)
  );

  sync_snapshot #(.WIDTH(96)) arrival_snapshot (
    .clk         (clk_word),
    .enable      (1'b1),
    .rst_n       (rst_word_n),
    .hold        (1'b0),
    .request     (measure_req_left),
    .data_in     (stamps),
    .acknowledge (measure_ack_left),
    .data_out    (snapshot)
  );

  sync_bit #(.WIDTH(LANES)) locked_sync (
    .clk    (clk_core),
    .enable (1'b1),
    .d      (locked_word),
    .q      (locked_core[LANES-1:0])
  );

  assign locked_core[23:LANES] = '0;
  assign head_xing_all[287:12*LANES] = '0;
  assign head_valid_all[23:LANES] = '0;

  // lanes
  logic [3:0]  rx_word [LANES];
  logic [6:0]  energy [LANES];
  logic        report [LANES];
  logic        masked [LANES];
  logic        crc_flag [LANES];
  logic        buf_we [LANES];
  logic [5:0]  buf_waddr [LANES];
  logic [20:0] buf_wdata [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [6:0]  delay_tap;
    logic [6:0]  arrival;
    logic        arrival_valid;
    logic        crc_error, lock_loss, window_error, sequence_error;
    logic [5:0]  buf_raddr;
    logic [20:0] buf_rdata;

    link_rx receiver (
      .clk_word       (clk_word),
      .rst_n          (rst_word_n),
      .rx_word        (rx_word[lane]),
      .delay_tap      (delay_tap),
      .word_count     (word_count),
      .count_valid    (count_valid),
      .good_frames    (4'd2),
      .buf_we         (buf_we[lane]),
      .buf_addr       (buf_waddr[lane]),
      .buf_wdata      (buf_wdata[lane]),
      .locked         (locked_word[lane]),
      .arrival        (arrival),
      .arrival_valid  (arrival_valid),
      .crc_error      (crc_error),
      .lock_loss      (lock_loss),
      .window_error   (window_error),
      .sequence_error (sequence_error)
    );

    lane_buffer buffer (
      .clk_word     (clk_word),
      .write_enable (buf_we[lane]),
      .write_addr   (buf_waddr[lane]),
      .write_data   (buf_wdata[lane]),
      .clk_core     (clk_core),
      .read_addr    (buf_raddr),
      .read_data    (buf_rdata)
    );

    unpacker unpack (
      .clk_core    (clk_core),
      .rst_n       (rst_core_n),
      .slot        (slot),
      .slot_xing   (slot_xing),
      .xing_valid  (xing_valid),
      .lane_enable (lane_enable[lane]),
      .lane_reset  (lane_reset[lane]),
      .buf_addr    (buf_raddr),
      .buf_rdata   (buf_rdata),
      .energy      (energy[lane]),
      .head_xing   (head_xing_all[lane*12 +: 12]),
      .head_valid  (head_valid_all[lane]),
      .report      (report[lane]),
      .masked      (masked[lane]),
      .crc_error   (crc_flag[lane])
    );

    assign stamps[lane*8 +: 8] = {arrival_valid, arrival};
  end

  assign stamps[95:8*LANES] = '0;

  // serial streams
  int    errors = 0;
  bit    fault;
  int    crc_bad_frame = NONE;
  int    lane_delay [LANES];

  function automatic int xing_of(int n);
    int value;
    value = (100 + 32 * n) % 3564;
    return value < 0 ? value + 3564 : value;
  endfunction

  function automatic logic [6:0] energy_of(int lane, int n, int c);
    logic [31:0] h;
    h = 32'(n) * 32'd2654435761 + 32'(c) * 32'd40503 + 32'(lane) * 32'd977 + 32'd12345;
    h = h ^ (h >> 13);
    h = h * 32'd2246822519;
    h = h ^ (h >> 16);
    return h[4:2] < 3'd3 ? h[14:8] : 7'd0;
  endfunction

  function automatic logic [383:0] build_frame(int lane, int n);
    logic [383:0] frame;
    logic [15:0]  crc;
    frame = '0;
    frame[383 -: 8] = 8'hBC;
    frame[375 -: 12] = 12'(xing_of(n));
    for (int c = 0; c < 48; c++)
      frame[363 - 7 * c -: 7] = energy_of(lane, n, c);
    crc = 16'hFFFF;
    for (int k = 8; k < 368; k++)
      crc = (crc[15] ^ frame[383 - k]) ? (crc << 1) ^ 16'h1021 : crc << 1;
    frame[15:0] = crc;
    return frame;
  endfunction

  logic [383:0] cached_frame [LANES];
  int           cached_number [LANES];
  int           word_cycle = 0;

  always @(posedge clk_word)
    word_cycle <= word_cycle + 1;

  always @(negedge clk_word)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] word;
      for (int i = 0; i < 4; i++) begin
        int g, n, k;
        g = 4 * word_cycle + i - lane_delay[lane] + 1000 * FRAME;
        n = g / FRAME - 1000;
        k = g % FRAME;
        if (n != cached_number[lane]) begin
          cached_frame[lane] = build_frame(lane, n);
          cached_number[lane] = n;
        end
        word[3 - i] = cached_frame[lane][383 - k] ^ (lane == 0 && n == crc_bad_frame && k == 383);
      end
      rx_word[lane] <= word;
    end

  // unpacker outputs: cell t leaves in slot SCHED_START + t; a cell is either masked to zero or
  // exactly the energy of the lane's frame that carries the slot's crossing number
  int   delivered_events [LANES];
  int   masked_events [LANES];
  int   crc_events [LANES];
  int   wrong_cells = 0;
  logic [11:0] event_xing;
  logic        event_checked;

  function automatic int frame_of(int xing);
    for (int n = 0; n < 4000; n++)
      if (xing_of(n) == xing)
        return n;
    return NONE;
  endfunction

  int event_frame;

  always @(posedge clk_core) begin
    #1;
    if (rst_core_n && event_checked) begin
      int u;
      u = int'(slot) >= SCHED_START ? int'(slot) - SCHED_START : int'(slot) + SLOT_CYCLES - SCHED_START;
      for (int lane = 0; lane < LANES; lane++)
        if (energy[lane] != 7'd0 && energy[lane] != (energy_of(lane, event_frame, u) ^ 7'(fault))) begin
          wrong_cells++;
          if (wrong_cells < 10)
            $display("FAIL lane %0d cell %0d energy %0d, expected 0 or %0d (crossing %0d)", lane, u,
                     energy[lane], energy_of(lane, event_frame, u), event_xing);
        end
    end
    if (slot == 6'(READ_START + 1)) begin
      event_xing = slot_xing;
      event_checked = xing_valid;
      event_frame = frame_of(int'(slot_xing));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (report[lane]) begin
        if (masked[lane]) masked_events[lane]++;
        else if (lane_enable[lane]) delivered_events[lane]++;
        if (crc_flag[lane]) crc_events[lane]++;
      end
  end

  task automatic check(string name, bit condition);
    if (!condition) begin
      errors++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic wait_events(int events);
    repeat (events * SLOT_CYCLES) @(posedge clk_core);
  endtask

  task automatic clear_counts();
    for (int lane = 0; lane < LANES; lane++) begin
      delivered_events[lane] = 0;
      masked_events[lane] = 0;
      crc_events[lane] = 0;
    end
  endtask

  task automatic counts(string name);
    $display("%s: lane 0 delivered %0d masked %0d crc %0d, lane 1 delivered %0d masked %0d", name,
             delivered_events[0], masked_events[0], crc_events[0], delivered_events[1], masked_events[1]);
  endtask

  initial begin
    int waited;
    logic [11:0] xing_before;
    logic [31:0] count_before;
    fault = $test$plusargs("fault");
    lane_delay[0] = 4 * 30 + 2;
    lane_delay[1] = 4 * (30 + 96 + 3) + 2;
    for (int lane = 0; lane < LANES; lane++)
      cached_number[lane] = NONE;
    event_checked = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_por_n <= 1'b1;
    rst_core_n <= 1'b1;
    rst_word_n <= 1'b1;

    // four-state check of the control outputs shortly after reset
    repeat (4) @(posedge clk_core);
    #1;
    check("no unknown control output after reset",
          !$isunknown({slot, slot_zero_pulse, xing_valid, half, blank, measure_req_left, locked_word,
                       buf_we[0], buf_we[1], report[0], report[1], masked[0], masked[1], energy[0],
                       energy[1], word_count, count_valid, lanes[0].delay_tap, lanes[0].crc_error,
                       lanes[0].lock_loss, lanes[0].window_error, lanes[0].sequence_error}));

    // lock both lanes, then resync on lane 0
    waited = 0;
    while (locked_core[1:0] != 2'b11 && waited < 100) begin
      wait_events(1);
      waited++;
    end
    check("both lanes lock", locked_core[1:0] == 2'b11);
    @(posedge clk_core) resync <= 1'b1;
    @(posedge clk_core) resync <= 1'b0;
    wait_events(4);
    check("resync done and crossing number seeded", xing_valid);
    $display("after resync: lane arrivals %0d and %0d words, half %0d, phase %0d",
             arrival_published[6:0], arrival_published[14:8], half, xing_phase);
    clear_counts();
    wait_events(8);
    counts("steady");
    check("lane 0 delivered every event", delivered_events[0] == 8 && masked_events[0] == 0);
    check("lane 1, one event late, masked every event", masked_events[1] == 8 && delivered_events[1] == 0);

    // word domain reset alone while the slot runs on
    @(posedge clk_core);
    while (slot != 6'd30) @(posedge clk_core);
    xing_before = slot_xing;
    count_before = event_count;
    rst_word_n <= 1'b0;
    repeat (300) @(posedge clk_word);
    rst_word_n <= 1'b1;
    clear_counts();
    waited = 0;
    while (delivered_events[0] == 0 && waited < 100) begin
      wait_events(1);
      waited++;
    end
    $display("word domain reset: lane 0 delivered again after %0d events, %0d masked", waited,
             masked_events[0]);
    check("lane 0 delivered again after the word domain reset", delivered_events[0] > 0);
    check("slot crossing number ran on through the word reset",
          int'(slot_xing) == (int'(xing_before) + 32 * int'(event_count - count_before)) % 3564 && xing_valid);
    clear_counts();
    wait_events(6);
    counts("after word reset");
    check("lane 0 delivered every event after relock", delivered_events[0] == 6 && masked_events[0] == 0);
    check("lane 1 still masked after relock", masked_events[1] == 6 && delivered_events[1] == 0);

    // host enable: a disabled lane gives zeros and does not count as masked
    while (slot != 6'd5) @(posedge clk_core);
    lane_enable[0] <= 1'b0;
    clear_counts();
    wait_events(3);
    check("disabled lane neither delivered nor masked", delivered_events[0] == 0 && masked_events[0] == 0);
    lane_enable[0] <= 1'b1;
    wait_events(2);

    // lane reset seen in the core masks the lane
    while (slot != 6'd5) @(posedge clk_core);
    lane_reset[0] <= 1'b1;
    clear_counts();
    wait_events(3);
    check("lane in reset masked", masked_events[0] == 3 && delivered_events[0] == 0);
    lane_reset[0] <= 1'b0;
    wait_events(2);

    // crc error: cells delivered and flagged, then two events masked
    while (slot != 6'd40) @(posedge clk_core);
    crc_bad_frame = frame_of(int'(slot_xing)) + 2;
    clear_counts();
    wait_events(8);
    counts("crc error");
    check("crc error flagged once", crc_events[0] == 1);
    check("two events masked after a crc error", masked_events[0] == 2);
    check("no wrong cell delivered", wrong_cells == 0);

    if (errors == 0 && wrong_cells == 0) $display("PASS tb_rx_chain");
    else $display("FAIL tb_rx_chain errors=%0d wrong_cells=%0d", errors, wrong_cells);
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL tb_rx_chain timeout");
    $finish;
  end

endmodule
