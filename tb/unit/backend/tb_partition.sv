module tb_partition;
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;

  localparam int EVENTS = 12;
  localparam int FRAMES_WITH_DATA = 6;
  localparam logic [11:0] FIRST_XING = 12'd100;
  localparam int FIRST_WORD = (2 * OUT_START + 4) % EVENT_WORDS;

  // +skew=N moves the expected frame start, to show that the frame check fails
  int skew = 0;
  initial void'($value$plusargs("skew=%d", skew));

  // +lane_delay=N delays every lane by N words, which moves slot zero and can set half
  int lane_delay = 0;
  initial void'($value$plusargs("lane_delay=%d", lane_delay));

  // word clocks at twice the core clock, rising together on even words
  logic clk_core = 1'b0;
  logic clk_word = 1'b0;

  always #12 clk_core = !clk_core;
  always #6 clk_word = !clk_word;

  logic rst_por_core_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_word_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [14:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [15:0] reg_rdata;
  logic [OUT_LANES*4-1:0] tx_word;
  logic [NUM_LANES*7-1:0] delay_tap;

  tpg_partition dut (
    .clk_core,
    .rst_por_core_n,
    .rst_core_n,
    .clk_word_left(clk_word),
    .rst_word_left_n(rst_word_n),
    .clk_word_right(clk_word),
    .rst_word_right_n(rst_word_n),
    .rx_word,
    .delay_tap,
    .tx_word,
    .ref_toggle(1'b0),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_error,
    .reg_rdata
  );

  // lane traffic: with +vectors every lane sends the same cells each event, lane L a word late
  // for every L mod 3, and the output payload must match the expected container
  string vectors;
  logic traffic = 1'b0;
  logic [6:0] energy [NUM_LANES*CELLS];
  logic [CONTAINER_BITS-1:0] container [1];

  initial
    if ($value$plusargs("vectors=%s", vectors)) begin
      traffic = 1'b1;
      $readmemh({vectors, "/energy.hex"}, energy);
      $readmemh({vectors, "/container.hex"}, container);
    end

  function automatic logic [15:0] crc_bits(input logic [15:0] crc_in, input logic [383:0] frame,
                                           input int first, input int last);
    logic [15:0] crc;
    crc = crc_in;
    for (int i = first; i >= last; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic logic [383:0] input_frame(input int lane, input logic [11:0] xing);
    logic [383:0] frame;
    frame = '0;
    frame[383:376] = MARKER;
    frame[375:364] = xing;
    for (int t = 0; t < CELLS; t++)
      frame[363 - 7*t -: 7] = energy[lane*CELLS + t];
    frame[15:0] = crc_bits(16'hFFFF, frame, 375, 16);
    return frame;
  endfunction

  logic [NUM_LANES*4-1:0] rx_word = '0;
  int word_clock = 0;

  always @(posedge clk_word) begin
    word_clock <= word_clock + 1;
    for (int l = 0; l < NUM_LANES; l++) begin
      int position;
      int number;
      logic [383:0] frame;
      position = (word_clock + 1 - l % 3 - lane_delay) % EVENT_WORDS;
      number = (word_clock + 1 - l % 3 - lane_delay) / EVENT_WORDS;
      if (traffic && word_clock + 1 >= l % 3 + lane_delay) begin
        frame = input_frame(l, 12'((32'(FIRST_XING) + 32 * number) % ORBIT));
        rx_word[l*4 +: 4] <= frame[383 - 4*position -: 4];
      end else
        rx_word[l*4 +: 4] <= 4'd0;
    end
  end

  function automatic logic [15:0] crc16(input logic [383:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 383; i >= 16; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  int errors = 0;
  int frames = 0;
  int data_frames = 0;
  logic [11:0] last_xing;

  // frames on every lane, taken from the word of the left word counter where a frame starts
  logic [383:0] shift [OUT_LANES];
  int words_in = -1;

  // the slot counter jump of a resync cuts the frame in progress short or leaves a gap, so the
  // frames that end within two events of it are not checked
  int jump_words = 0;
  int skipped = 0;

  always @(posedge clk_word)
    if (dut.resync_done)
      jump_words <= 2 * EVENT_WORDS;
    else if (jump_words > 0)
      jump_words <= jump_words - 1;

  always @(posedge clk_word) begin
    if (dut.side[0].words.count_valid && dut.side[0].words.word_count == 7'((FIRST_WORD + skew + int'(dut.half_word[0])) % EVENT_WORDS))
      words_in <= 1;
    else if (words_in > 0)
      words_in <= words_in + 1;
    for (int j = 0; j < OUT_LANES; j++)
      shift[j] <= {shift[j][379:0], tx_word[j*4 +: 4]};
    if (words_in == EVENT_WORDS && jump_words > 0)
      skipped++;
    else if (words_in == EVENT_WORDS) begin
      for (int j = 0; j < OUT_LANES; j++) begin
        if (shift[j][15:0] !== crc16(shift[j])) begin
          $display("FAIL: lane %0d frame %096x", j, shift[j]);
          errors++;
        end else if (shift[j][371] !== 1'b1) begin
          if (!traffic || shift[j][370:368] !== 3'b000
              || shift[j][367:16] !== container[0][CONTAINER_BITS - 1 - 352*j -: 352]) begin
            $display("FAIL: lane %0d frame %096x", j, shift[j]);
            errors++;
          end
          if (j == 0) begin
            if (data_frames > 0 && shift[j][383:372] !== 12'((32'(last_xing) + 32) % ORBIT)) begin
              $display("FAIL: crossing number %0d after %0d", shift[j][383:372], last_xing);
              errors++;
            end
            last_xing = shift[j][383:372];
            data_frames++;
          end
        end else if (shift[j][367:16] !== '0) begin
          $display("FAIL: blank frame on lane %0d with a payload", j);
          errors++;
        end
      end
      frames++;
    end
  end

  task automatic access(input logic write, input logic [14:0] addr, input logic [15:0] data,
                        input logic [15:0] expect_data, input logic expect_error);
    @(posedge clk_core);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge clk_core);
    #1;
    reg_req = 1'b0;
    for (int i = 0; i < 4 && !reg_ack; i++)
      @(posedge clk_core);
    if (!reg_ack || reg_error !== expect_error || (!write && reg_rdata !== expect_data)) begin
      $display("FAIL: %s 0x%04x ack %0d error %0d data 0x%04x, expected error %0d data 0x%04x",
               write ? "write" : "read", addr, reg_ack, reg_error, reg_rdata, expect_error, expect_data);
      errors++;
    end
  endtask

  task automatic read(input logic [14:0] addr, output logic [15:0] value);
    @(posedge clk_core);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    @(posedge clk_core);
    #1;
    reg_req = 1'b0;
    for (int i = 0; i < 4 && !reg_ack; i++)
      @(posedge clk_core);
    value = reg_rdata;
  endtask

  initial begin
    repeat (4) @(posedge clk_core);
    rst_por_core_n = 1'b1;
    rst_word_n = 1'b1;
    repeat (2) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (140) @(posedge clk_core);

    access(1'b0, 15'h0000, 16'h0, {VARIANT == 0 ? 4'hA : 4'hB, 12'h001}, 1'b0);
    access(1'b0, 15'h0008, 16'h0, LANE_PRESENT[15:0], 1'b0);
    access(1'b1, 15'h0008, 16'h1234, 16'h0, 1'b0);
    access(1'b0, 15'h0008, 16'h0, 16'h1234, 1'b0);
    access(1'b1, 15'h0008, LANE_PRESENT[15:0], 16'h0, 1'b0);
    access(1'b1, 15'h1000 + 15'd5, 16'h0ABC, 16'h0, 1'b0);
    access(1'b0, 15'h1000 + 15'd5, 16'h0, 16'h0ABC, 1'b0);
    access(1'b0, 15'h0040 + 15'd3, 16'h0, 16'h0, 1'b0);
    access(1'b0, 15'h0058, 16'h0, 16'h0, 1'b1);
    access(1'b0, 15'h1000 + 15'(128 * NUM_BINS), 16'h0, 16'h0, 1'b1);
    access(1'b1, 15'h0001, 16'h0002, 16'h0, 1'b0);
    repeat (600) @(posedge clk_core);
    access(1'b0, 15'h0002, 16'h0, 16'h0020, 1'b0);
    if (!traffic)
      access(1'b0, 15'h0020, 16'h0, 16'h0000, 1'b0);

    if (traffic) begin
      logic [15:0] locked_lo;
      logic [15:0] locked_hi;
      for (int i = 0; i < 400; i++) begin
        repeat (48) @(posedge clk_core);
        read(15'h000C, locked_lo);
        read(15'h000D, locked_hi);
        if ({locked_hi[7:0], locked_lo} == LANE_PRESENT)
          break;
      end
      if ({locked_hi[7:0], locked_lo} != LANE_PRESENT) begin
        $display("FAIL: lanes locked %06x", {locked_hi[7:0], locked_lo});
        errors++;
      end
      access(1'b1, 15'h0001, 16'h0001, 16'h0, 1'b0);
      wait (data_frames >= FRAMES_WITH_DATA);
    end else
      wait (frames >= EVENTS);

    if (errors == 0)
      $display("PASS: %0d frames on %0d lanes (%0d with data, %0d not checked at the resync), %s %0d + half (%0d)",
               frames, OUT_LANES, data_frames, skipped, "first word at word count", FIRST_WORD, dut.half);
    else
      $display("FAIL: %0d errors, half %0d", errors, dut.half);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: time-out after %0d frames", frames);
    $finish;
  end

endmodule
