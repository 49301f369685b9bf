`timescale 1ps/1fs
module tb_gearing;

  // phase of the incoming bit edges against the edge clock, in ps
  parameter real DATA_PHASE = 1583.0;

  localparam realtime EDGE_PERIOD = 25000.0 / 6.0;
  localparam realtime BIT = EDGE_PERIOD / 2.0;

  reg clk_edge = 1'b0;
  reg divider_reset = 1'b1;
  reg rst_n = 1'b0;
  reg gearing_reset = 1'b1;
  wire clk_word;

  always #(EDGE_PERIOD / 2.0) clk_edge = ~clk_edge;

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI(clk_edge),
    .RST(divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(clk_word)
  );

  // serial source: prbs7 or a repeated word, with a whole-bit delay for the slip test
  reg pad = 1'b0;
  reg [6:0] prbs = 7'h7F;
  reg use_prbs = 1'b1;
  reg [15:0] pattern = 16'hBC3A;
  integer source_bit = 0;
  integer slip = 0;

  initial begin
    #(DATA_PHASE);
    forever begin
      if (use_prbs) begin
        pad = prbs[6];
        prbs = {prbs[5:0], prbs[6] ^ prbs[5]};
      end else
        pad = pattern[15 - ((source_bit + 16 - slip) % 16)];
      source_bit = source_bit + 1;
      #(BIT);
    end
  end

  reg [6:0] delay_tap = 7'd0;
  wire [3:0] rx_word;

  lane_rx_gearing rx (
    .pad(pad),
    .clk_edge(clk_edge),
    .clk_word(clk_word),
    .rst_word_n(rst_n),
    .gearing_reset(gearing_reset),
    .delay_tap(delay_tap),
    .rx_word(rx_word)
  );

  reg [3:0] tx_word = 4'd0;
  wire tx_pad;

  lane_tx_gearing tx (
    .clk_edge(clk_edge),
    .clk_word(clk_word),
    .gearing_reset(gearing_reset),
    .tx_word(tx_word),
    .pad(tx_pad)
  );

  // prbs7 check on the received stream: bit i = bit i-7 xor bit i-6
  reg [15:0] history = 16'h0;
  integer errors_seen = 0;
  integer checked = 0;

  task automatic count_errors(input integer words, output integer errors);
    integer w, b, ones;
    begin
      errors = 0;
      ones = 0;
      for (w = 0; w < words; w = w + 1) begin
        @(posedge clk_word);
        for (b = 3; b >= 0; b = b - 1) begin
          history = {history[14:0], rx_word[b]};
          ones = ones + rx_word[b];
          if (w > 2 && history[0] != (history[7] ^ history[6]))
            errors = errors + 1;
        end
      end
      // a stuck stream satisfies the recurrence too
      if (ones == 0 || ones == 4 * words)
        errors = 4 * words;
    end
  endtask

  integer tap, errors, settle, failures = 0;
  realtime request_time, settle_words, launch_time;
  integer good [128];
  integer best_start, best_length, run_start, run_length, center;
  real distance;
  real eye_taps;
  real centre_distance;

  // slip test
  integer slip_position [4];
  integer s, w, p;
  reg [31:0] stream;

  // tx order test
  integer tx_errors = 0;
  reg [3:0] sent [0:3];
  reg [15:0] tx_bits;
  integer n;

  initial begin
    repeat (20) @(posedge clk_edge);
    divider_reset = 1'b0;
    repeat (8) @(posedge clk_word);
    gearing_reset = 1'b0;
    rst_n = 1'b1;

    // eye scan through the tap adapter, one tap at a time
    for (tap = 0; tap < 128; tap = tap + 1) begin
      delay_tap = tap[6:0];
      repeat (8) @(posedge clk_word);
      count_errors(64, errors);
      good[tap] = errors == 0;
    end

    best_length = 0;
    run_length = 0;
    run_start = 0;
    for (tap = 0; tap < 128; tap = tap + 1)
      if (good[tap]) begin
        if (run_length == 0)
          run_start = tap;
        run_length = run_length + 1;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end else
        run_length = 0;
    center = best_start + best_length / 2;
    distance = DATA_PHASE + center * 25.0;
    while (distance >= BIT)
      distance = distance - BIT;
    $display("eye: longest good run taps %0d..%0d, centre %0d, bit edge %0.0f ps after a sampling edge",
             best_start, best_start + best_length - 1, center, distance);
    // the eye is a bit less the model's setup and hold, and its centre lies half their
    // difference after the bit centre
    eye_taps = (BIT - rx.deserializer.SETUP_PS - rx.deserializer.HOLD_PS) / 25.0;
    centre_distance = (BIT - rx.deserializer.SETUP_PS + rx.deserializer.HOLD_PS) / 2.0;
    if (best_length < eye_taps - 2.0 || best_length > eye_taps + 2.0 || best_start == 0
        || best_start + best_length == 128) begin
      $display("FAIL: eye width %0d taps, expected an eye with edges of about %0.1f taps", best_length, eye_taps);
      failures = failures + 1;
    end
    if (distance < centre_distance - 50.0 || distance > centre_distance + 50.0) begin
      $display("FAIL: centre tap puts the next bit edge %0.0f ps after the sampling edge, expected %0.0f",
               distance, centre_distance);
      failures = failures + 1;
    end

    // settling time of an 8-tap step, as the receiver scan makes them
    delay_tap = 7'd16;
    repeat (300) @(posedge clk_word);
    #100.0;
    delay_tap = 7'd24;
    request_time = $realtime;
    wait (rx.delay.tap == 24);
    settle_words = ($realtime - request_time) / (2.0 * EDGE_PERIOD);
    settle = $rtoi(settle_words + 0.999);
    $display("8-tap step: delay line settled %0.2f words after the request", settle_words);
    if (settle > 16) begin
      $display("FAIL: an 8-tap step takes more than 16 words");
      failures = failures + 1;
    end

    // the adapter must also walk back down
    delay_tap = 7'd3;
    repeat (300) @(posedge clk_word);
    if (rx.adapter.tap != 7'd3 || rx.delay.tap != 3) begin
      $display("FAIL: tap adapter at %0d, delay line at %0d, requested 3", rx.adapter.tap, rx.delay.tap);
      failures = failures + 1;
    end

    // bit slip: a one-bit later source moves the marker one bit later in the word
    delay_tap = center[6:0];
    repeat (300) @(posedge clk_word);
    use_prbs = 1'b0;
    for (s = 0; s < 4; s = s + 1) begin
      slip = s;
      repeat (16) @(posedge clk_word);
      slip_position[s] = -1;
      stream = 32'h0;
      for (w = 0; w < 8; w = w + 1) begin
        @(posedge clk_word);
        stream = {stream[27:0], rx_word};
        if (w >= 2 && slip_position[s] < 0)
          for (p = 0; p < 16; p = p + 1)
            if (stream[p +: 8] == 8'hBC)
              slip_position[s] = 3 - (p + 7) % 4;
      end
      $display("slip %0d bits: marker starts at word bit position %0d (%h)", s, slip_position[s], stream);
    end
    for (s = 1; s < 4; s = s + 1)
      if (slip_position[s] != (slip_position[0] + s) % 4) begin
        $display("FAIL: bit slip %0d does not move the marker by %0d bits", s, s);
        failures = failures + 1;
      end

    // output order: tx_word[3] leaves first
    for (n = 0; n < 4; n = n + 1)
      sent[n] = 4'h0;
    @(posedge clk_word);
    launch_time = $realtime;
    tx_word <= 4'hA;
    fork
      begin
        wait (tx_pad === 1'b1);
        $display("G_out: first bit of tx_word on the pad %0.2f words after the launching word edge",
                 ($realtime - launch_time) / (2.0 * EDGE_PERIOD));
      end
    join_none
    @(posedge clk_word);
    tx_word <= 4'h0;
    tx_bits = 16'h0;
    for (n = 0; n < 16; n = n + 1) begin
      @(clk_edge);
      #(BIT / 2.0);
      tx_bits = {tx_bits[14:0], tx_pad};
    end
    $display("tx pad bits after one word 4'hA: %b", tx_bits);
    for (n = 0; n < 13; n = n + 1)
      if (tx_bits == (16'hA000 >> n))
        tx_errors = -1;
    if (tx_errors != -1) begin
      $display("FAIL: tx_word 4'hA did not leave as 1,0,1,0 with tx_word[3] first");
      failures = failures + 1;
    end

    if (failures == 0)
      $display("PASS tb_gearing");
    else
      $display("FAIL tb_gearing, %0d failures", failures);
    $finish;
  end

endmodule
