`timescale 1ns / 1ps

module tb_link_rx_settle;

  localparam int WORDS = 96;
  localparam int FRAME = 384;
  localparam int BAD_LOW = 57;
  localparam int BAD_HIGH = 61;
  localparam int DATA_LAG = 2;
  localparam int STABLE_WORDS = 8;

  logic        clk_word = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  rx_word = '0;
  logic [6:0]  delay_tap;
  logic [6:0]  shell_tap;
  logic        loadn, move, direction;
  logic        buf_we;
  logic [5:0]  buf_addr;
  logic [20:0] buf_wdata;
  logic        locked;
  logic [6:0]  arrival;
  logic        arrival_valid;
  logic        crc_error, lock_loss, window_error, sequence_error;
  bit          fault;

  always #5 clk_word = !clk_word;

  int cycle = 0;
  always @(posedge clk_word)
    cycle <= cycle + 1;

  link_rx dut (
    .clk_word       (clk_word),
    .rst_n          (rst_n),
    .rx_word        (rx_word),
    .delay_tap      (delay_tap),
    .word_count     (7'(cycle % WORDS)),
    .count_valid    (1'b1),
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

  // the shell's own tap adapter moves the delay 2 words per tap
  delay_tap_adapter adapter (
    .clk         (clk_word),
    .rst_n       (rst_n),
    .tap_request (delay_tap),
    .loadn       (loadn),
    .move        (move),
    .direction   (direction),
    .tap         (shell_tap)
  );

  // frames with fresh cells every event, arrival word 6
  function automatic logic [383:0] build_frame(int n);
    logic [383:0] frame;
    logic [15:0] crc;
    frame = '0;
    frame[383 -: 8] = 8'hBC;
    frame[375 -: 12] = 12'((100 + 32 * n) % 3564);
    for (int c = 0; c < 48; c++)
      frame[363 - 7 * c -: 7] = 7'($urandom);
    crc = 16'hFFFF;
    for (int k = 8; k < 368; k++)
      crc = (crc[15] ^ frame[383 - k]) ? (crc << 1) ^ 16'h1021 : crc << 1;
    frame[15:0] = crc;
    return frame;
  endfunction

  // eye model: the data reaches rx_word DATA_LAG words after the delay moved, a tap inside the
  // setup and hold window (5 taps, narrower than the coarse step) flips a quarter of the bits,
  // and a tap above it samples the data one bit later, as a delay line longer than a bit does
  logic [6:0]   tap_history [32];
  logic [383:0] frame;
  logic [3:0]   sent;
  logic [3:0]   last_sent = '0;
  int           frame_number = -1;
  int           stable_words = 0;

  always @(posedge clk_word) begin
    tap_history[0] <= shell_tap;
    for (int i = 1; i < 32; i++)
      tap_history[i] <= tap_history[i-1];
    stable_words <= (shell_tap == delay_tap && tap_history[0] == shell_tap) ? stable_words + 1 : 0;
  end

  always @(negedge clk_word) begin
    logic [3:0] word;
    int position;
    position = (cycle - 6) % WORDS;
    if (cycle >= 6 && position == 0) begin
      frame_number++;
      frame = build_frame(frame_number);
    end
    word = cycle < 6 ? 4'd0 : frame[383 - 4 * position -: 4];
    sent = word;
    if (tap_history[DATA_LAG] !== 7'bx && int'(tap_history[DATA_LAG]) > BAD_HIGH)
      word = {last_sent[0], word[3:1]};
    last_sent = sent;
    if (tap_history[DATA_LAG] !== 7'bx && int'(tap_history[DATA_LAG]) >= BAD_LOW &&
        int'(tap_history[DATA_LAG]) <= BAD_HIGH)
      for (int i = 0; i < 4; i++)
        if ($urandom % 4 == 0)
          word[i] = !word[i];
    rx_word <= word;
  end

  // a frame is judged only from data at the requested tap: the delay has reached it and held it
  // for the data lag and the receiver's own input stages
  int errors = 0;
  int judged = 0;

  always @(posedge clk_word)
    if (rst_n && dut.found && (dut.state == dut.SCAN_SEARCH || dut.state == dut.HUNT)) begin
      judged++;
      if (shell_tap != delay_tap || stable_words < STABLE_WORDS) begin
        errors++;
        if (errors < 6)
          $display("FAIL frame judged at word %0d: requested tap %0d, delay at %0d, stable for %0d words",
                   cycle, delay_tap, shell_tap, stable_words);
      end
    end

  initial begin
    int waited;
    fault = $test$plusargs("fault");
    // +fault holds the receiver's settle flag, so it judges frames while the delay still moves
    if (fault)
      force dut.settled = 1'b1;
    repeat (4) @(posedge clk_word);
    rst_n = 1'b1;
    waited = 0;
    while (!locked && waited < 120) begin
      repeat (WORDS) @(posedge clk_word);
      waited++;
    end
    repeat (8 * WORDS) @(posedge clk_word);
    if (!locked) begin
      errors++;
      $display("FAIL not locked after %0d frames, tap %0d", waited + 8, delay_tap);
    end
    if (int'(delay_tap) > BAD_LOW - 16 && int'(delay_tap) < BAD_HIGH + 16) begin
      errors++;
      $display("FAIL tap %0d within 16 taps of the setup and hold window %0d..%0d", delay_tap, BAD_LOW, BAD_HIGH);
    end
    if (crc_error !== 1'b0 || lock_loss !== 1'b0) begin
      errors++;
      $display("FAIL errors after lock");
    end
    $display("locked after %0d frames at tap %0d, %0d frames judged", waited, delay_tap, judged);
    if (errors == 0) $display("PASS tb_link_rx_settle");
    else $display("FAIL tb_link_rx_settle errors=%0d", errors);
    $finish;
  end

endmodule
