`timescale 1ps/1fs

// the stub and the gate netlist have no design hierarchy to observe
`ifdef TB_STUB
`define TB_NO_INTERNALS
`endif
`ifdef TB_NETLIST
`define TB_NO_INTERNALS
`endif

module tb_top #(
  parameter int RIGHT_PHASE_STEPS = 0
);

  localparam int LANES = 24;
  localparam int OUT_LANES = 16;
  localparam int FRAME_BITS = 384;
  localparam int MAX_PERIODS = 2048;
  localparam int MAX_COMPARED = 1024;
  localparam int MAX_OUT_BITS = (MAX_PERIODS + 8) * FRAME_BITS;

  localparam real BIT_PS = 1.0e6 / 480.0;
  localparam real WORD_PS = 4.0 * BIT_PS;
  localparam real EVENT_PS = 800000.0;
  localparam real REF_HALF_PS = 12500.0;
  localparam real SCK_PS = 40000.0;
  localparam real CS_HOLD_PS = 20000.0;

  localparam logic [15:0] RESET_ADDRESS = 16'h7F01;

  // scenario
  string dir;
  string test_name;
  int periods;
  int first_event;
  int event_count;
  int idle_level;
  int variant;
  int ref_lane;
  int expected_latency;
  real start_ps;

  // relock of one lane against the specification's bound in words
  int relock_lane = -1;
  int relock_bound_words;
  int relock_first_event = -1;
  real relock_start_ps = -1.0;
  real relock_lost_ps = -1.0;
  real relock_done_ps = -1.0;

  // latency from a lane at the early edge of the arrival window, in one event after it was moved
  // there; the stated figure depends on the half-word phase that the start-up resync chose
  int early_lane = -1;
  int early_event;
  int early_period;
  int early_latency_full;
  int early_latency_half;
  int resync_half = -1;

  // power-on refused: the status that the sequencer must report instead of releasing
  bit expect_refused = 0;
  int refused_clock_status;
  int refused_phase_status;

  logic [FRAME_BITS-1:0] frame_mem [LANES*MAX_PERIODS];
  logic [11:0] nbits_mem [LANES*MAX_PERIODS];
  logic [FRAME_BITS-1:0] expect_mem [OUT_LANES*MAX_COMPARED];
  logic [FRAME_BITS-1:0] care_mem [OUT_LANES*MAX_COMPARED];
  logic [3:0] mode_mem [OUT_LANES*MAX_COMPARED];
  logic [FRAME_BITS-1:0] masked_mem [OUT_LANES*MAX_COMPARED];

  real lane_phase [LANES];
  real drift_amplitude [LANES];
  real drift_period [LANES];
  int lane_shift_bits [LANES];
  real jump_ps [LANES];
  int jump_period [LANES];
  int jump_bit [LANES];
  real jitter_ps [LANES];
  int eye_tap_low [LANES];
  int eye_tap_high [LANES];
  int eye_run_high [LANES];
  int marginal_period [LANES];
  int marginal_every [LANES];
  int marginal_tap_low [LANES];
  int marginal_tap_high [LANES];
  real first_bit_ps [LANES][MAX_PERIODS];
  bit loaded = 0;

  int failures = 0;
  int warnings = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 60)
      $display("[%0.0f ns] ERROR %s", $realtime / 1000.0, text);
  endtask

  // pins
  logic ref_clk = 1'b0;
  logic [LANES-1:0] lane_in;
  logic [OUT_LANES-1:0] lane_out;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  // both sides in phase unless a scenario trims the right pll
`ifdef TB_STUB
  tb_stub_top dut (
`else
  tpg_top #(.RIGHT_PHASE_STEPS(RIGHT_PHASE_STEPS)) dut (
`endif
    .ref_clk(ref_clk),
    .rx_p(lane_in),
    .tx_p(lane_out),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // 40 MHz crossing reference; a late start makes the PLL model lock to another reference edge
  initial begin
    int delay;
    if (!$value$plusargs("ref_delay=%d", delay))
      delay = 0;
    #(2.0 * REF_HALF_PS * delay);
    forever #(REF_HALF_PS) ref_clk = ~ref_clk;
  end

  // configuration
  initial begin : configuration
    int fd;
    int lane, phase, amplitude, period;

    if (kit_requested()) begin
      kit_load();
      disable configuration;
    end
    if (!$value$plusargs("dir=%s", dir))
      $fatal(1, "no +dir");
    if (!$value$plusargs("test=%s", test_name))
      test_name = dir;
    if (!$value$plusargs("periods=%d", periods))
      $fatal(1, "no +periods");
    if (!$value$plusargs("first=%d", first_event))
      $fatal(1, "no +first");
    if (!$value$plusargs("events=%d", event_count))
      $fatal(1, "no +events");
    if (!$value$plusargs("idle=%d", idle_level))
      idle_level = 0;
    if (!$value$plusargs("ref_lane=%d", ref_lane))
      ref_lane = 0;
    if (!$value$plusargs("variant=%d", variant))
      variant = 0;
    if (!$value$plusargs("latency=%d", expected_latency))
      expected_latency = 0;
    if ($value$plusargs("refused_clock_status=%d", refused_clock_status)) begin
      expect_refused = 1;
      if (!$value$plusargs("refused_phase_status=%d", refused_phase_status))
        $fatal(1, "+refused_clock_status without +refused_phase_status");
    end
    begin
      int value;
      if (!$value$plusargs("start_ps=%d", value))
        $fatal(1, "no +start_ps");
      start_ps = value;
    end
    if (periods > MAX_PERIODS || event_count > MAX_COMPARED)
      $fatal(1, "scenario too long for the testbench arrays");

    $readmemh({dir, "/frames.hex"}, frame_mem, 0, LANES * periods - 1);
    $readmemh({dir, "/nbits.hex"}, nbits_mem, 0, LANES * periods - 1);
    $readmemh({dir, "/expect.hex"}, expect_mem, 0, OUT_LANES * event_count - 1);
    $readmemh({dir, "/care.hex"}, care_mem, 0, OUT_LANES * event_count - 1);
    $readmemh({dir, "/mode.hex"}, mode_mem, 0, OUT_LANES * event_count - 1);
    if ($value$plusargs("relock_lane=%d", relock_lane)) begin
      if (!$value$plusargs("relock_bound=%d", relock_bound_words))
        $fatal(1, "+relock_lane without +relock_bound");
      $readmemh({dir, "/expect_masked.hex"}, masked_mem, 0, OUT_LANES * event_count - 1);
    end
    if ($value$plusargs("early_lane=%d", early_lane))
      if (!$value$plusargs("early_event=%d", early_event) || !$value$plusargs("early_period=%d", early_period)
          || !$value$plusargs("early_latency0=%d", early_latency_full)
          || !$value$plusargs("early_latency1=%d", early_latency_half))
        $fatal(1, "+early_lane without +early_event, +early_period and +early_latency0/1");

    fd = $fopen({dir, "/lanes.txt"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/lanes.txt", dir);
    for (int i = 0; i < LANES; i++) begin
      if ($fscanf(fd, "%d %d %d %d", lane, phase, amplitude, period) != 4)
        $fatal(1, "lanes.txt line %0d unreadable", i);
      lane_phase[lane] = phase;
      drift_amplitude[lane] = amplitude;
      drift_period[lane] = period;
      lane_shift_bits[lane] = 0;
    end
    $fclose(fd);

    // phase step and edge jitter of a disturbed lane, where the scenario has one; a negative
    // step bit puts the step inside the frame before jump_period
    for (int i = 0; i < LANES; i++) begin
      jump_period[i] = -1;
      jump_bit[i] = 0;
      jump_ps[i] = 0.0;
      jitter_ps[i] = 0.0;
    end
    fd = $fopen({dir, "/disturb.txt"}, "r");
    if (fd != 0) begin
      int period, step, jitter, step_bit;
      while ($fscanf(fd, "%d %d %d %d %d", lane, period, step, jitter, step_bit) == 5) begin
        jump_period[lane] = period;
        jump_bit[lane] = step_bit;
        jump_ps[lane] = step;
        jitter_ps[lane] = jitter;
      end
      $fclose(fd);
    end

    // taps at which a lane fails one frame in marginal_every from marginal_period on
    for (int i = 0; i < LANES; i++)
      marginal_every[i] = 0;
    fd = $fopen({dir, "/marginal.txt"}, "r");
    if (fd != 0) begin
      int period, every, low, high;
      while ($fscanf(fd, "%d %d %d %d %d", lane, period, every, low, high) == 5) begin
        marginal_period[lane] = period;
        marginal_every[lane] = every;
        marginal_tap_low[lane] = low;
        marginal_tap_high[lane] = high;
      end
      $fclose(fd);
    end

    // eye scan results that the scenario expects
    for (int i = 0; i < LANES; i++)
      eye_tap_low[i] = -1;
    fd = $fopen({dir, "/eyes.txt"}, "r");
    if (fd != 0) begin
      int low, high, run_high;
      while ($fscanf(fd, "%d %d %d %d", lane, low, high, run_high) == 4) begin
        eye_tap_low[lane] = low;
        eye_tap_high[lane] = high;
        eye_run_high[lane] = run_high;
      end
      $fclose(fd);
    end
    loaded = 1;
  end

  // serial lanes

  // a step of jump_ps from bit jump_bit of period jump_period on, and uniform jitter of
  // +-jitter_ps on every edge, drawn from a hash of lane, period and bit so that every
  // simulator sends the same edges
  function automatic real disturbance_ps(input int lane, input int period, input int bit_index);
    real value;
    int unsigned hash;
    value = (jump_period[lane] >= 0 && (period - jump_period[lane]) * FRAME_BITS + bit_index >= jump_bit[lane])
            ? jump_ps[lane] : 0.0;
    if (jitter_ps[lane] > 0.0) begin
      hash = 32'(lane) * 32'h9E3779B1 ^ 32'(period) * 32'h85EBCA77 ^ 32'(bit_index) * 32'hC2B2AE3D;
      hash = hash ^ (hash >> 16);
      hash = hash * 32'h7FEB352D;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h846CA68B;
      hash = hash ^ (hash >> 16);
      value += jitter_ps[lane] * (2.0 * real'(hash) / 4294967296.0 - 1.0);
    end
    return value;
  endfunction

  function automatic real drift_ps(input int lane, input real position);
    real cycle, fraction;
    if (drift_amplitude[lane] == 0.0 || drift_period[lane] <= 0.0)
      return 0.0;
    cycle = position / drift_period[lane];
    fraction = cycle - $floor(cycle);
    return drift_amplitude[lane] * ((fraction < 0.5) ? (4.0 * fraction - 1.0) : (3.0 - 4.0 * fraction));
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_tx
    initial begin
      logic [FRAME_BITS-1:0] frame;
      int count;
      logic level;
      real when, base;

      lane_in[lane] = 1'b0;
      wait (loaded);
      level = idle_level[0];
      lane_in[lane] = level;
      for (int m = 0; m < periods; m++) begin
        frame = frame_mem[lane * periods + m];
        count = nbits_mem[lane * periods + m];
        base = start_ps + m * EVENT_PS + lane_phase[lane];
        if (marginal_frame(lane, m))
          frame[FRAME_BITS - 1 - 200] = ~frame[FRAME_BITS - 1 - 200];
        for (int i = 0; i < FRAME_BITS; i++) begin
          logic value;
          value = (i < count) ? frame[FRAME_BITS - 1 - i] : idle_level[0];
          when = base + (lane_shift_bits[lane] + i) * BIT_PS + drift_ps(lane, m + i / real'(FRAME_BITS))
                 + disturbance_ps(lane, m, i);
          if (i == 0)
            first_bit_ps[lane][m] = when;
          if (i == 0 && lane == relock_lane && m == jump_period[lane])
            relock_start_ps = when;
          if (value !== level && when >= $realtime) begin
            #(when - $realtime);
            lane_in[lane] = value;
            level = value;
          end
        end
      end
      #(2 * BIT_PS);
      lane_in[lane] = idle_level[0];
    end
  end

  // output capture: every lane is sampled on its own bit grid, found from its first edge

  bit out_bits [OUT_LANES][MAX_OUT_BITS];
  bit out_good [OUT_LANES][MAX_OUT_BITS];
  real out_phase [OUT_LANES];
  int out_last [OUT_LANES];
  logic out_level [OUT_LANES];
  bit out_clean [OUT_LANES];
  int off_grid [OUT_LANES];
  bit capture = 0;

  task automatic fill_bits(input int lane, input int upto);
    for (int k = out_last[lane]; k < upto && k < MAX_OUT_BITS; k++) begin
      if (k < 0)
        continue;
      out_bits[lane][k] = out_level[lane] === 1'b1;
      out_good[lane][k] = out_clean[lane] && (out_level[lane] === 1'b0 || out_level[lane] === 1'b1);
    end
    if (upto > out_last[lane])
      out_last[lane] = upto;
  endtask

  for (genvar j = 0; j < OUT_LANES; j++) begin : lane_rx
    initial begin
      real now, position, offset;
      int k;
      out_last[j] = -1;
      out_clean[j] = 1;
      off_grid[j] = 0;
      wait (capture);
      forever begin
        @(lane_out[j]);
        now = $realtime;
        if (out_last[j] < 0) begin
          out_phase[j] = now - BIT_PS * $floor(now / BIT_PS);
          out_last[j] = int'($floor((now - out_phase[j]) / BIT_PS + 0.5));
          out_level[j] = lane_out[j];
          continue;
        end
        position = (now - out_phase[j]) / BIT_PS;
        k = int'($floor(position + 0.5));
        offset = (position - k) * BIT_PS;
        fill_bits(j, k);
        out_clean[j] = offset < 30.0 && offset > -30.0;
        if (!out_clean[j])
          off_grid[j]++;
        out_level[j] = lane_out[j];
      end
    end
  end

  // spi master, mode 0

  logic [7:0] last_response;
  logic [15:0] last_data;

  // CS_N low lead_ps before the first rising edge, cycles 0 to last shifted, CS_N high at the
  // earliest legal time after the last edge and kept high for two SCK periods
  task automatic spi_shift(input logic [55:0] out_word, input real lead_ps, input int last,
                           output logic [55:0] in_word);
    in_word = 'x;
    spi_cs_n = 1'b0;
    spi_mosi = out_word[55];
    #(lead_ps);
    for (int c = 0; c <= last; c++) begin
      in_word[55 - c] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_PS / 2);
      spi_sck = 1'b0;
      if (c < 55)
        spi_mosi = out_word[54 - c];
      #(SCK_PS / 2);
    end
    #(CS_HOLD_PS - SCK_PS / 2);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_PS);
  endtask

  task automatic spi_transfer(input bit read, input logic [14:0] address, input logic [15:0] wdata,
                              output logic [15:0] rdata, output logic [7:0] response);
    logic [55:0] out_word;
    logic [55:0] in_word;
    out_word = {read, address, 8'h00, read ? 16'h0000 : wdata, 8'h00, 8'h00};
    spi_shift(out_word, SCK_PS, 55, in_word);
    if (in_word[55:40] !== 16'h0000 || in_word[15:8] !== 8'h00)
      fail($sformatf("spi: MISO not zero outside the data and response fields (%014h)", in_word));
    rdata = in_word[31:16];
    response = in_word[7:0];
    last_response = response;
    last_data = rdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [15:0] data,
                           input logic [7:0] want = 8'h01);
    logic [15:0] rdata;
    logic [7:0] response;
    spi_transfer(1'b0, address[14:0], data, rdata, response);
    if (response !== want)
      fail($sformatf("spi write %04h <= %04h: response %02h, expected %02h", address, data, response, want));
    if (rdata !== 16'h0000)
      fail($sformatf("spi write %04h: read data %04h, expected zero", address, rdata));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [15:0] data,
                          input logic [7:0] want = 8'h01);
    logic [7:0] response;
    spi_transfer(1'b1, address[14:0], 16'h0000, data, response);
    if (response !== want)
      fail($sformatf("spi read %04h: response %02h, expected %02h", address, response, want));
  endtask

  task automatic reg_poll(input logic [15:0] address, input logic [15:0] mask, input logic [15:0] value,
                          input real timeout_ps, input string what, output bit ok);
    logic [15:0] data;
    logic [7:0] response;
    real limit;
    limit = $realtime + timeout_ps;
    ok = 0;
    while ($realtime < limit) begin
      spi_transfer(1'b1, address[14:0], 16'h0000, data, response);
      if (response === 8'h01 && (data & mask) === value) begin
        ok = 1;
        return;
      end
    end
    fail($sformatf("timed out waiting for %s (register %04h = %04h, response %02h)", what, address,
                   data, response));
  endtask

  // word boundary runs: the inputs move against the reference, XING_TRIM is held at the value
  // that the scenario calibrated, and the reference arrival must be the one the move aims at
  int fixed_trim = -1;
  int expected_ref_arrival = -1;
  real input_shift_ps = 0.0;

  // grid move of a resync: compared events from grid_event on sit grid_words later
  int grid_event = -1;
  int grid_words = 0;

  // a half move that moves slot zero as well: the frame on the wire is cut, and the output
  // resumes with compared event half_regrid on the new grid
  int half_regrid = -1;

  initial begin
    int value;
    if ($value$plusargs("grid_event=%d", value))
      grid_event = value;
    if ($value$plusargs("half_regrid=%d", value))
      half_regrid = value;
    if ($value$plusargs("grid_words=%d", value))
      grid_words = value;
    if ($value$plusargs("xing_trim=%d", value))
      fixed_trim = value;
    if ($value$plusargs("expect_ref_arrival=%d", value))
      expected_ref_arrival = value;
    if ($value$plusargs("input_shift_ps=%d", value))
      input_shift_ps = value;
  end

  task automatic boundary_check(input int measured, input int phase, input int trim);
    int rounding;
    rounding = (measured - trim - phase + 96) % 3;
    $display("[%0.0f ns] arrival %0d with XING_TRIM %0d and crossing phase %0d rounds down by %0d words to word %0d",
             $realtime / 1000.0, measured, trim, phase, rounding, (measured - trim - rounding + 96) % 96);
    if (expected_ref_arrival >= 0 && measured != expected_ref_arrival)
      fail($sformatf("reference lane arrival %0d, the moved inputs should give %0d", measured,
                     expected_ref_arrival));
  endtask

  // host sequence

  int arrival [LANES];
  bit arrival_valid [LANES];
  bit started = 0;
  bit done = 0;
  real startup_done_ps;

  // each register access takes three events, so only the lanes asked for are read back
  task automatic measure(input logic [23:0] lanes);
    logic [15:0] data;
    bit ok;
    reg_write(16'h0002, 16'h0020);
    reg_write(16'h0001, 16'h0002);
    reg_poll(16'h0002, 16'h0020, 16'h0020, 20 * EVENT_PS, "measure_done", ok);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane])
        continue;
      reg_read(16'h0020 + lane, data);
      arrival_valid[lane] = data[15];
      arrival[lane] = data[6:0];
    end
  endtask

  task automatic resync_check();
    logic [15:0] data;
    bit ok;
    reg_poll(16'h0002, 16'h0013, 16'h0011, 20 * EVENT_PS, "resync_done and xing_valid", ok);
    reg_write(16'h0002, 16'h000B);
  endtask

  // every resync as the event timing unit takes it: the slot before and after the load, the
  // slot-zero pulse of that slot 47 and half on both sides of the load
  int resync_slot_before = -1;
  int resync_slot_after = -1;
  int resync_half_before = -1;
  int resync_half_after = -1;
  bit resync_pulse;
  real resync_jump_ps = -1.0;

`ifndef TB_NO_INTERNALS
  int slot_last = -1;
  int half_last = -1;
  bit pulse_last;

  always @(posedge dut.clk_core) begin
    if (dut.partition.timing.resync_done === 1'b1) begin
      resync_slot_before = slot_last;
      resync_slot_after = int'(dut.partition.timing.slot);
      resync_half_before = half_last;
      resync_half_after = int'(dut.partition.timing.half);
      resync_pulse = pulse_last;
      resync_jump_ps = $realtime;
    end
    slot_last = int'(dut.partition.timing.slot);
    half_last = int'(dut.partition.timing.half);
    pulse_last = dut.partition.timing.slot_zero_pulse === 1'b1;
  end
`endif

  // a move of half: the last resync, near its nominal slot 47, loaded slot load after slot 47, with
  // the slot-zero pulse kept only for a load of 0, and half went from half_from to half_to
  task automatic half_jump_check(input int half_from, input int half_to, input real nominal_ps,
                                 input int load);
`ifdef TB_NO_INTERNALS
    fail("half move: the slot counter cannot be observed in this build");
`else
    $display("[%0.0f ns] resync load %0.1f words from its nominal slot 47: slot %0d to %0d, slot-zero pulse %0d, half %0d to %0d",
             $realtime / 1000.0, (resync_jump_ps - nominal_ps) / WORD_PS, resync_slot_before,
             resync_slot_after, resync_pulse, resync_half_before, resync_half_after);
    if (resync_jump_ps < 0.0 || resync_jump_ps - nominal_ps > 8.0 * WORD_PS
        || nominal_ps - resync_jump_ps > 8.0 * WORD_PS)
      fail($sformatf("half move: no resync load within 8 words of %0.0f ns", nominal_ps / 1000.0));
    else if (resync_slot_before != 47 || resync_slot_after != load || resync_pulse != (load == 0))
      fail($sformatf("half move: slot %0d to %0d, slot-zero pulse %0d, expected slot 47 to %0d with pulse %0d",
                     resync_slot_before, resync_slot_after, resync_pulse, load, load == 0));
    if (resync_half_before != half_from || resync_half_after != half_to)
      fail($sformatf("half move: half went from %0d to %0d, expected %0d to %0d", resync_half_before,
                     resync_half_after, half_from, half_to));
`endif
  endtask

  // a word clock outside the divider check tolerance: the sequencer must give up, keep every
  // domain in reset and say so, and the output lanes stay still
  int out_toggles = 0;
  always @(lane_out)
    out_toggles++;

  task automatic power_on_refused(input bit finished, input logic [15:0] clock_status);
    logic [15:0] phase_status, data;
    logic [7:0] response;
    int toggles;
    toggles = out_toggles;
    if (!finished) begin
      fail($sformatf("power-on sequence not finished, CLOCK_STATUS %04h, expected %04h", clock_status,
                     refused_clock_status[15:0]));
      return;
    end
    if (clock_status[2])
      fail($sformatf("power-on released a word clock outside the tolerance: CLOCK_STATUS %04h, expected %04h",
                     clock_status, refused_clock_status[15:0]));
    for (int pass = 0; pass < 2; pass++) begin
      reg_read(16'h7F03, data);
      reg_read(16'h7F02, phase_status);
      $display("[%0.0f ns] power-on refused: CLOCK_STATUS %04h, PHASE_STATUS %04h (right ok %b trip %0d tries %0d, left ok %b trip %0d tries %0d)",
               $realtime / 1000.0, data, phase_status, phase_status[15], phase_status[14:12],
               phase_status[11:8], phase_status[7], phase_status[6:4], phase_status[3:0]);
      if (data !== refused_clock_status[15:0])
        fail($sformatf("CLOCK_STATUS %04h, expected %04h", data, refused_clock_status[15:0]));
      if (phase_status !== refused_phase_status[15:0])
        fail($sformatf("PHASE_STATUS %04h, expected %04h", phase_status, refused_phase_status[15:0]));
      spi_transfer(1'b1, 15'h0000, 16'h0000, data, response);
      if (response !== 8'h02)
        fail($sformatf("partition register read answers %02h, expected 02 while the core is held in reset",
                       response));
      // the refusal must hold
      if (pass == 0)
        #(4.0 * EVENT_PS);
    end
    if (out_toggles != toggles)
      fail($sformatf("%0d output lane transitions while the power-on stays refused", out_toggles - toggles));
  endtask

  task automatic startup(input int ref_lane, input int slot_offset, input logic [23:0] lanes);
    logic [15:0] data, low, high;
    bit ok;
    int trim, phase;

    // power-on sequence: CLOCK_STATUS answers once the plls lock and shows done or failed
    ok = 0;
    while (!ok && $realtime < 400000000.0) begin
      logic [7:0] response;
      spi_transfer(1'b1, 15'h7F03, 16'h0000, data, response);
      ok = response === 8'h01 && data[3:2] != 2'b00;
    end
    if (expect_refused) begin
      power_on_refused(ok, data);
      if (failures == 0)
        $display("TEST %s: PASS", test_name);
      else
        $display("TEST %s: FAIL (%0d errors)", test_name, failures);
      $finish;
    end
    if (!ok || data[3]) begin
      reg_read(16'h7F02, low);
      fail($sformatf("power-on sequence %0s: CLOCK_STATUS %04h, PHASE_STATUS %04h (right ok %b trip %0d tries %0d, left ok %b trip %0d tries %0d)",
                     ok ? "failed" : "not finished", data, low, low[15], low[14:12], low[11:8], low[7],
                     low[6:4], low[3:0]));
      $display("TEST %s: FAIL (%0d errors)", test_name, failures);
      $finish;
    end

    // release: the partition registers answer once power-on is over
    reg_poll(16'h0000, 16'hFFFF, {variant ? 4'hB : 4'hA, 12'h001}, 400000000.0, "ID after power-on", ok);
    $display("[%0.0f ns] released, ID read", $realtime / 1000.0);

    // lane lock
    ok = 0;
    for (int tries = 0; tries < 100000 && !ok; tries++) begin
      reg_read(16'h000C, low);
      reg_read(16'h000D, high);
      ok = (({high[7:0], low} & lanes) == lanes);
      if ($realtime > start_ps + (first_event - 12) * EVENT_PS)
        break;
    end
    if (!ok)
      fail($sformatf("lanes %06h not locked in time (locked %02h%04h)", lanes, high[7:0], low));
    $display("[%0.0f ns] lanes locked %02h%04h", $realtime / 1000.0, high[7:0], low);
    eye_check();

    // reference lane and crossing trim from a measure; registers at their reset value are not
    // written, to keep the start-up short
    if (ref_lane != 0)
      reg_write(16'h0003, ref_lane);
    if (slot_offset != 0)
      reg_write(16'h0004, slot_offset);
    measure(24'h1 << ref_lane);
    reg_read(16'h0002, data);
    phase = data[9:8];
    if (!arrival_valid[ref_lane])
      fail("reference lane arrival not valid");
    trim = (arrival[ref_lane] - phase - 1 + 96) % 3;
    if (fixed_trim >= 0)
      trim = fixed_trim;
    if (trim != 0)
      reg_write(16'h0005, trim);
    $display("[%0.0f ns] reference lane %0d arrival %0d, crossing phase %0d, XING_TRIM %0d",
             $realtime / 1000.0, ref_lane, arrival[ref_lane], phase, trim);
    if (fixed_trim >= 0 || expected_ref_arrival >= 0)
      boundary_check(arrival[ref_lane], phase, trim);

    // resync
    reg_write(16'h0001, 16'h0001);
    resync_check();
    reg_read(16'h0002, data);
    $display("[%0.0f ns] resync done: STATUS %04h, half %0d, crossing phase %0d", $realtime / 1000.0,
             data, data[7], data[9:8]);
    resync_half = int'(data[7]);
    startup_done_ps = $realtime;
    if ($realtime > start_ps + (first_event - 4) * EVENT_PS)
      fail($sformatf("start-up finished at event %0d, after the first compared event %0d",
                     int'(($realtime - start_ps) / EVENT_PS), first_event));

    // simulator comparison: arrival and half are known here
    if ($test$plusargs("startup_only")) begin
      $display("TEST %s: %s (start-up only)", test_name, failures == 0 ? "PASS" : "FAIL");
      $finish;
    end
  endtask

  int retime_lanes [LANES];
  int retime_words [LANES];

  task automatic retime(input int count);
    int delta;
    logic [23:0] mask;
    mask = '0;
    for (int i = 0; i < count; i++)
      mask[retime_lanes[i]] = 1'b1;
    measure(mask);
    for (int i = 0; i < count; i++) begin
      if (!arrival_valid[retime_lanes[i]])
        fail($sformatf("retime: lane %0d arrival not valid", retime_lanes[i]));
      delta = retime_words[i] - arrival[retime_lanes[i]];
      while (delta > 48)
        delta -= 96;
      while (delta < -48)
        delta += 96;
      lane_shift_bits[retime_lanes[i]] += 4 * delta;
      $display("[%0.0f ns] lane %0d moved by %0d words from word %0d to %0d", $realtime / 1000.0,
               retime_lanes[i], delta, arrival[retime_lanes[i]], (retime_words[i] + 96) % 96);
    end
  endtask

  // reset release timing

  // Path latencies, each checked against the release that the partition sees. Core cycles from
  // the fall of gearing_reset (start of the divider phase check) to the first core edge that
  // samples rst_core_n high, when the check passes at the first try. From the first core edge
  // after the issuing SCK edge of a RESET write to that edge, in core cycles, and of a RESET or
  // LANE_RESET write to the first word edge at which the receiver samples its reset high, in
  // word cycles.
  localparam int POWER_ON_RELEASE_CYCLES = 51;
  localparam int CORE_RELEASE_CYCLES = 4;
  localparam int WORD_RELEASE_WORDS = 10;
  localparam int LANE_RELEASE_WORDS = 12;

  // a request toggle passes two core flops and the bridge takes it at the third core edge
  localparam int REQUEST_TAKE_EDGES = 3;

  // earliest issue of a read after the issuing edge of a write cut short after its cycle 39: the
  // falling edge, CS_N hold, CS_N high for two periods, half a period to the first edge, 15 periods
  localparam real NEXT_READ_PS = SCK_PS / 2 + CS_HOLD_PS + 2 * SCK_PS + SCK_PS / 2 + 15 * SCK_PS;

  // core edges: the values read at an edge are those of the cycle that the edge ends
  longint core_edges = 0;
  real core_edge_ps = 0.0;
  real core_period_ps = 0.0;
  longint core_run_edge = -1;
  longint gearing_run_edge = -1;
  longint take_edge = -1;
  bit take_blocked;
  longint request_edge = -1;
  longint bridge_run_edge = -1;
  longint reach_edge = -1;

`ifndef TB_NO_INTERNALS
  bit core_low = 1'b1;
  bit gearing_high = 1'b0;
  bit bridge_low = 1'b1;
  logic request_before = 1'b0;

  always @(posedge dut.clk_core) begin
    if (core_edges > 0)
      core_period_ps = $realtime - core_edge_ps;
    core_edge_ps = $realtime;
    core_edges++;
    if (dut.rst_core_n === 1'b1 && core_low)
      core_run_edge = core_edges;
    core_low = dut.rst_core_n !== 1'b1;
    if (dut.shell.gearing_reset === 1'b0 && gearing_high)
      gearing_run_edge = core_edges;
    gearing_high = dut.shell.gearing_reset === 1'b1;
    if (dut.shell.bridge.rst_n === 1'b1 && int'(dut.shell.bridge.state) == 0
        && dut.shell.bridge.request_sync !== dut.shell.bridge.last_request) begin
      take_edge = core_edges;
      take_blocked = dut.shell.bridge.core_blocked;
    end
    if (dut.reg_req === 1'b1)
      request_edge = core_edges;
    if (dut.shell.bridge.rst_n === 1'b1 && bridge_low)
      bridge_run_edge = core_edges;
    bridge_low = dut.shell.bridge.rst_n !== 1'b1;
    if (dut.shell.bridge.request_sync !== request_before)
      reach_edge = core_edges;
    request_before = dut.shell.bridge.request_sync;
  end
`endif

  // Crossings with the core: once a side is released, its crossing enable must be high exactly on
  // the word edges between two core edges, and every gated crossing register (the word-side
  // capture of core settings and requests, and every launch towards the core) may change only
  // on those edges. This is the proof behind the full word of hold separation that the crossing
  // check gives these registers.
  int crossing_edges [2] = '{0, 0};

`ifndef TB_NO_INTERNALS
  for (genvar side = 0; side < 2; side++) begin : crossing_watch
    localparam int SIDE_LANES = LANES / 2;
    logic clock, released, enable;
    logic [1 + 4 + SIDE_LANES - 1:0] settings_meta;
    logic request_meta, acknowledge, status;
    logic [95:0] snapshot;
    logic [5 * SIDE_LANES - 1:0] lane_launch;
    logic [1 + 4 + SIDE_LANES + 1 + 1 + 1 + 96 + 5 * SIDE_LANES - 1:0] gated, gated_before;
    bit between_before = 0;
    bit started = 0;

    assign clock = side ? dut.clk_word_right : dut.clk_word_left;
    assign released = side ? dut.rst_word_right_n : dut.rst_word_left_n;
    assign enable = dut.partition.cross_enable[side];
    assign settings_meta = dut.partition.side[side].settings_sync.meta;
    assign request_meta = dut.partition.side[side].arrival_snapshot.sync.meta;
    assign acknowledge = dut.partition.measure_ack_word[side];
    assign snapshot = dut.partition.arrival_word[side];
    assign status = dut.partition.status_launch_n[side];
    assign lane_launch = {dut.partition.locked_word[side * SIDE_LANES +: SIDE_LANES],
                          dut.partition.crc_toggle[side * SIDE_LANES +: SIDE_LANES],
                          dut.partition.sequence_toggle[side * SIDE_LANES +: SIDE_LANES],
                          dut.partition.lock_loss_toggle[side * SIDE_LANES +: SIDE_LANES],
                          dut.partition.window_toggle[side * SIDE_LANES +: SIDE_LANES]};
    assign gated = {settings_meta, request_meta, acknowledge, status, snapshot, lane_launch};

    // the values read at an edge are those of the word that the edge ends
    always @(posedge clock) begin
      real phase;
      bit between;
      if (released === 1'b1 && core_period_ps > 0.0) begin
        phase = $realtime - core_edge_ps;
        phase = phase - core_period_ps * $floor(phase / core_period_ps);
        between = phase > core_period_ps / 4.0 && phase < 3.0 * core_period_ps / 4.0;
        if (enable !== between)
          fail($sformatf("word_%0s edge %0.3f ns after a core edge: crossing enable %b", side ? "right" : "left",
                         phase / 1000.0, enable));
        if (started && !between_before && gated !== gated_before)
          fail($sformatf("word_%0s: a gated crossing register changed on a word edge that meets a core edge",
                         side ? "right" : "left"));
        crossing_edges[side]++;
        started = 1;
      end else begin
        started = 0;
      end
      between_before = between;
      gated_before = gated;
    end
  end

  // planted fault: the right side enables every word edge, as an ungated crossing would; the run
  // must fail on it and stops once it has
  initial
    if ($test$plusargs("crossing_fault")) begin
      force dut.partition.side[1].enable = 1'b1;
      wait (failures > 0);
      $display("TEST %s: FAIL (%0d errors, planted crossing enable)", test_name, failures);
      $finish;
    end
`endif

  task automatic crossing_report();
`ifndef TB_NO_INTERNALS
    $display("CROSSING edges checked: %0d left, %0d right", crossing_edges[0], crossing_edges[1]);
    for (int side = 0; side < 2; side++)
      if (crossing_edges[side] == 0)
        fail($sformatf("no word_%0s edge checked against the core edges", side ? "right" : "left"));
`endif
  endtask

  function automatic real core_edge_time(input longint index);
    return core_edge_ps + (index - core_edges) * core_period_ps;
  endfunction

  // last core edge at or before a time
  function automatic longint core_edge_at(input real when);
    return core_edges + longint'($floor((when - core_edge_ps) / core_period_ps + 1.0e-6));
  endfunction

  // word edges and frame heads of every present lane, at the partition ports
  longint lane_edges [LANES];
  real lane_edge_ps [LANES];
  real word_period_ps [LANES];
  longint lane_run_edge [LANES];
  bit lane_search [LANES];
  longint frame_edge [LANES];
  int frame_slip [LANES];
  int frame_index [LANES];

  // The head of frame m is found by its first 32 bits (marker, crossing number, cell 0) in the
  // words sampled from rx_word, so the edge that samples its first word is known whatever the
  // delay tap and gearing latency.
  function automatic int frame_near(input int lane, input real when);
    real base;
    base = start_ps + lane_phase[lane] + lane_shift_bits[lane] * BIT_PS;
    return int'($floor((when - base) / EVENT_PS));
  endfunction

  // the lanes are watched only from the first timed release on, to keep the other runs fast
  bit lane_watch = 0;
  logic [39:0] lane_history [LANES];
  bit lane_was_reset [LANES];

  task automatic watch_word(input int lane, input logic rx_rst_n, input logic [3:0] word);
    int m;
    if (!lane_watch)
      return;
    lane_edges[lane]++;
    if (lane_edges[lane] > 1)
      word_period_ps[lane] = $realtime - lane_edge_ps[lane];
    lane_edge_ps[lane] = $realtime;
    if (rx_rst_n === 1'b1 && lane_was_reset[lane])
      lane_run_edge[lane] = lane_edges[lane];
    lane_was_reset[lane] = rx_rst_n !== 1'b1;
    lane_history[lane] = {lane_history[lane][35:0], word};
    if (!lane_search[lane])
      return;
    for (int back = 0; back < 2; back++) begin
      m = frame_near(lane, $realtime) - back;
      if (m < 0 || m >= periods || nbits_mem[lane * periods + m] < 32)
        continue;
      for (int slip = 0; slip < 4; slip++)
        if (lane_history[lane][32 + slip -: 32] === frame_mem[lane * periods + m][FRAME_BITS-1 -: 32]) begin
          frame_edge[lane] = lane_edges[lane] - 8;
          frame_slip[lane] = slip;
          frame_index[lane] = m;
        end
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : release_watch
    initial begin
      lane_edges[lane] = 0;
      lane_history[lane] = '0;
      lane_was_reset[lane] = 1'b1;
      lane_run_edge[lane] = -1;
      lane_search[lane] = 0;
      frame_edge[lane] = -1;
    end
`ifndef TB_NO_INTERNALS
    if (tpg_map_pkg::LANE_PRESENT[lane]) begin : present
      if (lane < 12) begin : left
        always @(posedge dut.clk_word_left)
          watch_word(lane, dut.partition.lane[lane].receiver.rx_rst_n, dut.rx_word[lane*4 +: 4]);
      end else begin : right
        always @(posedge dut.clk_word_right)
          watch_word(lane, dut.partition.lane[lane].receiver.rx_rst_n, dut.rx_word[lane*4 +: 4]);
      end
    end
`endif
  end

  // spi minimum timing, seen at the pins
  real cs_rise_ps = -1.0e12;
  real cs_fall_ps = 0.0;
  real cs_high_ps = 0.0;
  real first_edge_gap_ps = 0.0;
  int first_edge_count = -1;
  int first_edge_after = -1;
  bit first_edge_wait = 0;

  always @(posedge spi_cs_n)
    cs_rise_ps = $realtime;

  always @(negedge spi_cs_n) begin
    cs_fall_ps = $realtime;
    cs_high_ps = $realtime - cs_rise_ps;
    first_edge_wait = 1;
  end

`ifndef TB_NO_INTERNALS
  always @(posedge spi_sck)
    if (first_edge_wait) begin
      first_edge_wait = 0;
      first_edge_gap_ps = $realtime - cs_fall_ps;
      first_edge_count = dut.shell.spi.count;
      #1;
      first_edge_after = dut.shell.spi.count;
    end
`endif

  // A transfer whose issuing SCK edge (cycle 15 of a read, 39 of a write) comes at issue_ps, with
  // CS_N low half an SCK period before the first edge, the least the port allows. A cut transfer
  // raises CS_N after the issuing cycle, which leaves the request to complete in the core.
  task automatic spi_timed(input bit read, input logic [14:0] address, input logic [15:0] wdata,
                           input real issue_ps, input bit cut, output logic [15:0] rdata,
                           output logic [7:0] response);
    logic [55:0] out_word;
    logic [55:0] in_word;
    int last;
    real select_ps;
    out_word = {read, address, 8'h00, read ? 16'h0000 : wdata, 8'h00, 8'h00};
    in_word = 'x;
    select_ps = issue_ps - (read ? 15 : 39) * SCK_PS - SCK_PS / 2;
    if (select_ps < $realtime - 0.5 || select_ps < cs_rise_ps + 2 * SCK_PS - 0.5) begin
      fail($sformatf("spi: a transfer issued at %0.0f ns would lower CS_N at %0.0f ns, before %0.0f ns",
                     issue_ps / 1000.0, select_ps / 1000.0,
                     ($realtime > cs_rise_ps + 2 * SCK_PS ? $realtime : cs_rise_ps + 2 * SCK_PS) / 1000.0));
      rdata = 'x;
      response = 'x;
      return;
    end
    if (select_ps > $realtime)
      #(select_ps - $realtime);
    last = cut ? (read ? 15 : 39) : 55;
    spi_shift(out_word, SCK_PS / 2, last, in_word);
    if (!cut && (in_word[55:40] !== 16'h0000 || in_word[15:8] !== 8'h00))
      fail($sformatf("spi: MISO not zero outside the data and response fields (%014h)", in_word));
    rdata = in_word[31:16];
    response = in_word[7:0];
  endtask

  // issuing edge a quarter core period after the first core edge at or after a time
  function automatic real issue_after_core_edge(input real when);
    return core_edge_time(core_edge_at(when - core_period_ps / 4) + 1) + core_period_ps / 4;
  endfunction

  // A partition read timed against the power-on release of the core datapath: its request would
  // reach the partition register bus in the release cycle (offset 0, refused by the bridge in the
  // cycle before) or reaches it in the first cycle after (offset 1, served). The release is
  // predicted from the start of the phase check, about 50 core cycles ahead, because the read must
  // start 15.5 SCK periods before it is issued.
  task automatic power_on_access(input int offset);
    longint target;
    real issue_ps;
    string bus;
    logic [15:0] data;
    logic [7:0] response;
    wait (gearing_run_edge > 0);
    target = gearing_run_edge + POWER_ON_RELEASE_CYCLES + offset - 1;
    issue_ps = core_edge_time(target - REQUEST_TAKE_EDGES) + core_period_ps / 2;
    spi_timed(1'b1, 15'h0000, 16'h0000, issue_ps, 1'b0, data, response);

    if (core_run_edge != gearing_run_edge + POWER_ON_RELEASE_CYCLES)
      fail($sformatf("power-on: rst_core_n released %0d core cycles after the phase check started, POWER_ON_RELEASE_CYCLES is %0d",
                     core_run_edge - gearing_run_edge, POWER_ON_RELEASE_CYCLES));
    if (take_edge != target)
      fail($sformatf("power-on: bridge took the read %0d core cycles after the release cycle, expected %0d",
                     take_edge - core_run_edge, offset - 1));
    if (offset == 0) begin
      if (response !== 8'h02 || take_blocked !== 1'b1 || request_edge >= take_edge)
        fail($sformatf("power-on: read for the release cycle answers %02h (refused %b, bus request %0d cycles after the take), expected 02 and no bus request",
                       response, take_blocked, request_edge - take_edge));
    end else begin
      if (response !== 8'h01 || data !== {variant ? 4'hB : 4'hA, 12'h001} || take_blocked !== 1'b0)
        fail($sformatf("power-on: read in the first cycle after the release answers %02h with %04h", response, data));
      if (request_edge != core_run_edge + 1)
        fail($sformatf("power-on: reg_req on the partition bus %0d cycles after the release cycle, expected 1",
                       request_edge - core_run_edge));
    end
    bus = "not issued";
    if (request_edge > take_edge)
      bus = $sformatf("on the partition bus %0d %0s after the release cycle", request_edge - core_run_edge,
                      request_edge - core_run_edge == 1 ? "cycle" : "cycles");
    $display("[%0.0f ns] power-on: ID read taken by the bridge %0d core cycles after the release cycle of rst_core_n, answer %02h %04h, reg_req %0s",
             $realtime / 1000.0, take_edge - core_run_edge, response, data, bus);
  endtask

  // Host release of a reset by a write cut short after its issuing edge, then a partition read at
  // the earliest time that the CS_N minimums allow. The write is issued early in a core cycle,
  // which gives the read the nearest core cycle after the release that it can reach.
  task automatic release_then_read(input int which);
    real write_ps, read_ps;
    longint first_core, expected;
    logic [15:0] data;
    logic [7:0] response;
    write_ps = issue_after_core_edge($realtime + SCK_PS / 2 + 39 * SCK_PS);
    first_core = core_edge_at(write_ps) + 1;
    read_ps = write_ps + NEXT_READ_PS;
    expected = core_edge_at(read_ps) + REQUEST_TAKE_EDGES;
    spi_timed(1'b0, RESET_ADDRESS[14:0], 16'h0000, write_ps, 1'b1, data, response);
    spi_timed(1'b1, 15'h0000, 16'h0000, read_ps, 1'b0, data, response);
    if (response !== 8'h01 || data !== {variant ? 4'hB : 4'hA, 12'h001})
      fail($sformatf("ID read at the earliest time after the release of reset %0d answers %02h with %04h",
                     which, response, data));
    if (take_edge != expected)
      fail($sformatf("ID read after the release of reset %0d taken %0d core cycles after the earliest cycle",
                     which, take_edge - expected));
    if (which == 1 && core_run_edge != first_core + CORE_RELEASE_CYCLES)
      fail($sformatf("rst_core_n released %0d core edges after the first core edge of the write, CORE_RELEASE_CYCLES is %0d",
                     core_run_edge - first_core, CORE_RELEASE_CYCLES));
    if (which == 1)
      $display("[%0.0f ns] ID read issued %0.0f ns after the release write, taken by the bridge %0d core cycles after the release cycle",
               $realtime / 1000.0, NEXT_READ_PS / 1000.0, take_edge - core_run_edge);
    else
      $display("[%0.0f ns] ID read issued %0.0f ns after the release write of reset %0d, served", $realtime / 1000.0,
               NEXT_READ_PS / 1000.0, which);
  endtask

  // A RESET or LANE_RESET release timed so that the first word of a frame of one of the lanes is
  // sampled offset word edges after the first edge at which the receiver runs. The release lands
  // in slots 4 to 40 of the core event that holds the nominal time, so the rest of the scenario
  // sees it where it expects it. A lane qualifies only where the release can land on its frame,
  // because the release follows a core edge and so comes on every other word edge.
  task automatic release_timed(input bit lane_kind, input logic [14:0] address, input int offset,
                               input logic [23:0] lanes, input real nominal_ps);
    int path, chosen, slot_now;
    longint run, first_core, chosen_first_core, head, event_first;
    real when, best, window_start, window_end, phase;
    logic [15:0] data;
    logic [7:0] response;

    path = lane_kind ? LANE_RELEASE_WORDS : WORD_RELEASE_WORDS;
    lane_watch = 1;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        frame_edge[lane] = -1;
        lane_search[lane] = 1;
      end
    #(EVENT_PS + 12 * WORD_PS);

`ifdef TB_NO_INTERNALS
    slot_now = 0;
`else
    @(posedge dut.clk_core);
    #1;
    slot_now = dut.partition.timing.slot;
`endif
    event_first = core_edges - slot_now
                  + 48 * longint'($floor((core_edge_at(nominal_ps) - core_edges + slot_now) / 48.0));
    window_start = core_edge_time(event_first + 4);
    window_end = core_edge_time(event_first + 40);

    chosen = -1;
    best = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane] || frame_edge[lane] < 0)
        continue;
      for (int j = 0; j < 6; j++) begin
        head = frame_edge[lane] + 96 * j;
        run = head - offset;
        first_core = run - path;
        when = lane_edge_ps[lane] + (first_core - lane_edges[lane]) * word_period_ps[lane];
        phase = (when - core_edge_ps) / core_period_ps;
        phase = phase - $floor(phase + 0.5);
        if (phase > 0.05 || phase < -0.05)
          continue;
        if (when - core_period_ps / 4 - 39.5 * SCK_PS < $realtime + 1000.0 ||
            when - core_period_ps / 4 - 39.5 * SCK_PS < cs_rise_ps + 2 * SCK_PS)
          continue;
        if (lane_edge_ps[lane] + (run - lane_edges[lane]) * word_period_ps[lane] < window_start ||
            lane_edge_ps[lane] + (run - lane_edges[lane]) * word_period_ps[lane] > window_end)
          continue;
        if (chosen < 0 || when < best) begin
          chosen = lane;
          best = when;
          chosen_first_core = first_core;
        end
      end
    end
    if (chosen < 0) begin
      fail($sformatf("release of %0s %04h: no lane of %06h has a frame head on a word edge that the release can reach in slots 4 to 40",
                     lane_kind ? "lane reset" : "reset", address, lanes));
      for (int lane = 0; lane < LANES; lane++)
        lane_search[lane] = 0;
      return;
    end

    first_core = chosen_first_core;
    run = first_core + path;
    head = run + offset;
    spi_timed(1'b0, address, 16'h0000, best - core_period_ps / 4, 1'b0, data, response);
    if (response !== 8'h01)
      fail($sformatf("release write %04h answers %02h", address, response));
    wait (lane_edges[chosen] >= head + 10);
    for (int lane = 0; lane < LANES; lane++)
      lane_search[lane] = 0;

    if (lane_run_edge[chosen] != run)
      fail($sformatf("lane %0d: receiver reset released %0d word edges after the first core edge of the write, %0s is %0d",
                     chosen, lane_run_edge[chosen] - first_core, lane_kind ? "LANE_RELEASE_WORDS" : "WORD_RELEASE_WORDS",
                     path));
    if (frame_edge[chosen] != head)
      fail($sformatf("lane %0d: frame head sampled %0d word cycles after the release cycle of its receiver, expected %0d",
                     chosen, frame_edge[chosen] - lane_run_edge[chosen], offset));
    else
      $display("[%0.0f ns] lane %0d: first word of frame %0d (bit 0 at [%0d]) sampled %0d word %0s after the receiver's release cycle, release %0d words after the write, in slot %0d",
               $realtime / 1000.0, chosen, frame_index[chosen], frame_slip[chosen], frame_edge[chosen] - lane_run_edge[chosen],
               frame_edge[chosen] - lane_run_edge[chosen] == 1 ? "cycle" : "cycles", lane_run_edge[chosen] - first_core,
               core_edge_at(lane_edge_ps[chosen] + (run - lane_edges[chosen]) * word_period_ps[chosen]) - event_first);
  endtask

  // transfers at the CS_N minimums: CS_N high for two SCK periods, the first rising edge half a
  // period after CS_N falls; the SPI slave must count that edge as cycle 0
  task automatic spi_first_edge();
    logic [15:0] data;
    logic [7:0] response;
    logic [14:0] addresses [5] = '{15'h7F05, 15'h7F05, 15'h0000, 15'h7F05, 15'h7F00};
    bit reads [5] = '{0, 1, 1, 0, 1};
    logic [15:0] values [5] = '{16'h0155, 16'h0155, {variant ? 4'hB : 4'hA, 12'h001}, 16'h0000, 16'h5001};
    real issue_ps;
    for (int k = 0; k < 5; k++) begin
      issue_ps = ($realtime > cs_rise_ps + 2 * SCK_PS ? $realtime : cs_rise_ps + 2 * SCK_PS)
                 + SCK_PS / 2 + (reads[k] ? 15 : 39) * SCK_PS;
      spi_timed(reads[k], addresses[k], values[k], issue_ps, 1'b0, data, response);
      if (response !== 8'h01 || (reads[k] && data !== values[k]))
        fail($sformatf("spi at the CS_N minimums: %0s %04h answers %02h with %04h, expected 01 with %04h",
                       reads[k] ? "read" : "write", addresses[k], response, data, values[k]));
      if (first_edge_gap_ps > SCK_PS / 2 + 1.0 || first_edge_gap_ps < SCK_PS / 2 - 1.0
          || (k > 0 && (cs_high_ps > 2 * SCK_PS + 1.0 || cs_high_ps < 2 * SCK_PS - 1.0))
          || first_edge_count != 0 || first_edge_after != 1)
        fail($sformatf("spi at the CS_N minimums: first rising edge %0.1f ns after CS_N fell, CS_N high %0.1f ns, bit count %0d then %0d",
                       first_edge_gap_ps / 1000.0, cs_high_ps / 1000.0, first_edge_count, first_edge_after));
    end
    $display("[%0.0f ns] spi: 5 transfers with the first rising edge %0.0f ns after CS_N fell and CS_N high %0.0f ns",
             $realtime / 1000.0, first_edge_gap_ps / 1000.0, cs_high_ps / 1000.0);
  endtask

  // power-on releases of the SPI slave (power_on_n, on a reference edge) and of the bridge
  localparam int POWER_ON_REF_EDGES = 16;
  localparam int BRIDGE_RELEASE_EDGES = 8;

  longint ref_edges = 0;
  real ref_edge_ps = 0.0;
  real spi_release_ps = -1.0;
  real release_sck_ps = -1.0;
  int sck_rises = 0;
  int release_sck_index = -1;
  logic release_sck_reset;

  always @(posedge ref_clk) begin
    ref_edges++;
    ref_edge_ps = $realtime;
  end

`ifndef TB_NO_INTERNALS
  always @(posedge dut.shell.spi.rst_n)
    if (spi_release_ps < 0.0)
      spi_release_ps = $realtime;
`endif

  always @(posedge spi_sck) begin
    sck_rises++;
`ifndef TB_NO_INTERNALS
    if (spi_release_ps >= 0.0 && release_sck_index < 0) begin
      release_sck_ps = $realtime;
      release_sck_index = sck_rises;
      release_sck_reset = dut.shell.spi.rst_n;
    end
`endif
  end

  // One transfer from the SPI slave's power-on release. SCK is idle while power_on_n rises, and
  // the crossing list bounds that path to half an SCK period, so CS_N falls on the release and
  // the first rising edge follows half a period later. With hold set, SCK stays low before the
  // issuing edge until the request can reach the bridge offset core cycles after the bridge's
  // release cycle, which is timed from the first core edges.
  task automatic power_on_port(input bit read, input logic [14:0] address, input logic [15:0] data,
                               input logic [7:0] want, input bit hold, input int offset);
    logic [55:0] out_word, in_word;
    logic [15:0] rdata, back;
    logic [7:0] response, rule;
    int issue_cycle, first_index;
    longint target, reached;
    real select_ps, issue_ps;

    out_word = {read, address, 8'h00, read ? 16'h0000 : data, 8'h00, 8'h00};
    in_word = 'x;
    issue_cycle = read ? 15 : 39;
    wait (ref_edges == POWER_ON_REF_EDGES - 2);
    select_ps = ref_edge_ps + 4.0 * REF_HALF_PS;
    if ($test$plusargs("spi_plant_early"))
      select_ps -= SCK_PS;
    #(select_ps - $realtime);
    first_index = sck_rises + 1;
    spi_cs_n = 1'b0;
    spi_mosi = out_word[55];
    #(SCK_PS / 2);

    for (int c = 0; c < 56; c++) begin
      if (hold && c == issue_cycle) begin
        wait (core_edges >= 3);
        target = BRIDGE_RELEASE_EDGES + offset;
        if ($test$plusargs("bridge_plant_early"))
          target--;
        issue_ps = core_edge_time(target - REQUEST_TAKE_EDGES) + core_period_ps / 2;
        if (issue_ps < $realtime)
          fail($sformatf("power-on: issuing edge for bridge cycle %0d due at %0.1f ns, SCK already at %0.1f ns",
                         offset, issue_ps / 1000.0, $realtime / 1000.0));
        else
          #(issue_ps - $realtime);
      end
      in_word[55 - c] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_PS / 2);
      spi_sck = 1'b0;
      if (c < 55)
        spi_mosi = out_word[54 - c];
      #(SCK_PS / 2);
    end
    #(CS_HOLD_PS - SCK_PS / 2);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_PS);
    rdata = in_word[31:16];
    response = in_word[7:0];

    // the SPI slave's first cycle
    if (spi_release_ps < 0.0 || release_sck_index != first_index || release_sck_reset !== 1'b1
        || release_sck_ps - spi_release_ps > SCK_PS / 2 + 1.0 || first_edge_count != 0 || first_edge_after != 1)
      fail($sformatf("power-on: transfer not started in the SPI slave's first cycle after its release at %0.1f ns: first SCK rise after the release is edge %0d of the transfer, %0.1f ns after it, bit count %0d then %0d",
                     spi_release_ps / 1000.0, release_sck_index - first_index, (release_sck_ps - spi_release_ps) / 1000.0,
                     first_edge_count, first_edge_after));

    // the cycle in which the request reached the bridge, and the outcome that it gives
    reached = reach_edge - bridge_run_edge;
    if (bridge_run_edge != BRIDGE_RELEASE_EDGES)
      fail($sformatf("power-on: bridge released in core cycle %0d, BRIDGE_RELEASE_EDGES is %0d", bridge_run_edge,
                     BRIDGE_RELEASE_EDGES));
    if (reach_edge < 0 || bridge_run_edge < 0)
      fail("power-on: the request or the bridge release not seen at the bridge");
    else if (hold && reached != offset)
      fail($sformatf("power-on: request reached the bridge %0d core cycles after its release cycle, expected %0d",
                     reached, offset));
    rule = reach_edge < bridge_run_edge ? 8'h00 : address[14:8] == 7'h7F ? 8'h01 : 8'h02;
    if (rule !== want)
      fail($sformatf("power-on: a request %0d core cycles after the bridge's release cycle is answered %02h, the scenario expects %02h",
                     reached, rule, want));
    if (response !== want || rdata !== (read && want == 8'h01 ? data : 16'h0000))
      fail($sformatf("power-on: %0s %04h %0d core cycles after the bridge's release cycle answers %02h with %04h, expected %02h",
                     read ? "read" : "write", address, reached, response, rdata, want));
    if (want == 8'h00 ? take_edge >= 0 : take_edge != reach_edge)
      fail($sformatf("power-on: bridge took the request in core cycle %0d, reached in %0d", take_edge, reach_edge));
    if (request_edge >= 0)
      fail($sformatf("power-on: reg_req in core cycle %0d while the core datapath is in reset", request_edge));
    if (!read && want == 8'h01) begin
      reg_read({1'b0, address}, back);
      if (back !== data)
        fail($sformatf("power-on: %04h reads %04h after the write of %04h", address, back, data));
    end
    $display("[%0.0f ns] power-on: SPI slave released at %0.1f ns, first SCK rise %0.1f ns after it; bridge release cycle from %0.1f ns (core cycle %0d); %0s %04h reached the bridge %0d core cycles after its release cycle, answer %02h %04h",
             $realtime / 1000.0, spi_release_ps / 1000.0, (release_sck_ps - spi_release_ps) / 1000.0,
             core_edge_time(bridge_run_edge - 1) / 1000.0, bridge_run_edge, read ? "read" : "write", address,
             reached, response, rdata);
  endtask

  // The reset release commands run in a process of their own. Inlined into the command loop
  // they make Verilator split the main process and lose its fork.
  string release_command = "";
  int release_args [4];

  task automatic run_release(input string command, input int a, input int b, input int c, input int d);
    release_args = '{a, b, c, d};
    release_command = command;
    wait (release_command == "");
  endtask

  initial
    forever begin
      wait (release_command != "");
      case (release_command)
        "reset_release": release_then_read(release_args[0]);
        "power_on_access": power_on_access(release_args[0]);
        "power_on_port":
          power_on_port(release_args[0][15], release_args[0][14:0], release_args[1][15:0],
                        release_args[2][7:0], release_args[2][8], release_args[3]);
        "release_lane", "release_word":
          release_timed(release_command == "release_lane", release_args[0][14:0], release_args[1],
                        release_args[2][23:0], release_args[3]);
        default: spi_first_edge();
      endcase
      release_command = "";
    end
  // spy capture, read back through SPY_POINTER and SPY_DATA and placed in the serial stream that
  // each lane was sent

  localparam int SPY_GROUPS = 6;
  localparam int SPY_WORDS = 256;
  localparam logic [15:0] SPY_CONTROL = 16'h7F04;
  localparam logic [15:0] SPY_POINTER = 16'h7F05;
  localparam logic [15:0] SPY_DATA = 16'h7F06;
  localparam real TAP_PS = 25.0;
  localparam int SPY_EARLY_WORDS = 8;
  localparam int SPY_LATE_WORDS = 64;
  localparam int SPY_OFFSETS = 4 * (SPY_EARLY_WORDS + SPY_LATE_WORDS);
  localparam int SPY_BITS = SPY_OFFSETS + 4 * SPY_WORDS;

  logic [15:0] spy_word [SPY_GROUPS * SPY_WORDS];
  bit spy_read_back [SPY_GROUPS * SPY_WORDS];
  real spy_issue_ps;
  real spy_defer_ps = 0.0;
  int spy_tap [LANES];
  bit spy_tap_moved [LANES];
  bit spy_capturing = 0;

`ifndef TB_NO_INTERNALS
  // delay that the shell applies, to place each lane's first captured bit in time
  int applied_tap [LANES];
  for (genvar lane = 0; lane < LANES; lane++) begin : tap_probe
    assign applied_tap[lane] = dut.shell.rx_lane[lane].gearing.delay.tap;
    always @(applied_tap[lane])
      if (spy_capturing)
        spy_tap_moved[lane] = 1'b1;
  end
`else
  int applied_tap [LANES] = '{default: 0};
`endif

  // a cell bit of every marginal_every-th frame is flipped while the delay line sits in the
  // marginal taps, so the frame keeps its marker and fails its CRC
  function automatic bit marginal_frame(input int lane, input int period);
    if (marginal_every[lane] <= 0 || period < marginal_period[lane])
      return 1'b0;
    if ((period - marginal_period[lane]) % marginal_every[lane] != 0)
      return 1'b0;
    return applied_tap[lane] >= marginal_tap_low[lane] && applied_tap[lane] <= marginal_tap_high[lane];
  endfunction

  // tap and best run of the eye scan of each lane that the scenario names
`ifndef TB_NO_INTERNALS
  int eye_tap [LANES];
  int eye_best_low [LANES];
  int eye_best_high [LANES];
  for (genvar lane = 0; lane < LANES; lane++) begin : eye_probe
    if (tpg_map_pkg::LANE_PRESENT[lane]) begin : present
      assign eye_tap[lane] = dut.partition.lane[lane].receiver.rx.delay_tap;
      assign eye_best_low[lane] = dut.partition.lane[lane].receiver.rx.best_low;
      assign eye_best_high[lane] = dut.partition.lane[lane].receiver.rx.best_high;
    end else begin : absent
      assign eye_tap[lane] = -1;
      assign eye_best_low[lane] = -1;
      assign eye_best_high[lane] = -1;
    end
  end
`endif

  task automatic eye_check();
    for (int lane = 0; lane < LANES; lane++)
      if (eye_tap_low[lane] >= 0) begin
`ifdef TB_NO_INTERNALS
        fail($sformatf("lane %0d: the eye scan cannot be checked without the design hierarchy", lane));
`else
        $display("[%0.0f ns] lane %0d eye scan: best run taps %0d to %0d, tap %0d, delay line at tap %0d",
                 $realtime / 1000.0, lane, eye_best_low[lane], eye_best_high[lane], eye_tap[lane],
                 applied_tap[lane]);
        if (applied_tap[lane] != eye_tap[lane])
          fail($sformatf("lane %0d: delay line at tap %0d, receiver at tap %0d", lane, applied_tap[lane],
                         eye_tap[lane]));
        if (eye_tap[lane] < eye_tap_low[lane] || eye_tap[lane] > eye_tap_high[lane])
          fail($sformatf("lane %0d: eye scan chose tap %0d, expected %0d to %0d", lane, eye_tap[lane],
                         eye_tap_low[lane], eye_tap_high[lane]));
        if (eye_run_high[lane] >= 0 && eye_best_high[lane] != eye_run_high[lane])
          fail($sformatf("lane %0d: best run ends at tap %0d, expected %0d", lane, eye_best_high[lane],
                         eye_run_high[lane]));
`endif
      end
  endtask

  function automatic longint frame_of(input longint index);
    return index >= 0 ? index / FRAME_BITS : -((FRAME_BITS - 1 - index) / FRAME_BITS);
  endfunction

  function automatic bit sent_bit(input int lane, input longint index);
    longint m;
    int i;
    m = frame_of(index);
    i = int'(index - m * FRAME_BITS);
    if (m < 0 || m >= periods || i >= nbits_mem[lane * periods + int'(m)])
      return idle_level[0];
    return frame_mem[lane * periods + int'(m)][FRAME_BITS - 1 - i];
  endfunction

  function automatic real sent_ps(input int lane, input longint index);
    longint m;
    int i;
    m = frame_of(index);
    i = int'(index - m * FRAME_BITS);
    return start_ps + m * EVENT_PS + lane_phase[lane] + (lane_shift_bits[lane] + i) * BIT_PS
           + drift_ps(lane, m + i / real'(FRAME_BITS));
  endfunction

  task automatic spy_arm(input bit first, input logic [23:0] zero_taps);
    logic [15:0] data;
    real transfer_ps;
    bit ok;
    if (first) begin
      reg_read(SPY_POINTER, data);
      if (data !== 16'h0000)
        fail($sformatf("SPY_POINTER reads %04h before its first write, reset value 0000", data));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      spy_tap[lane] = applied_tap[lane];
      spy_tap_moved[lane] = 1'b0;
      if (zero_taps[lane] && spy_tap[lane] != 0)
        fail($sformatf("lane %0d delay at tap %0d when the capture is armed, expected 0", lane, spy_tap[lane]));
    end
    for (int k = 0; k < SPY_GROUPS * SPY_WORDS; k++)
      spy_read_back[k] = 1'b0;

    // the write is issued on the rising SCK edge of cycle 39
    spy_capturing = 1'b1;
    spy_defer_ps = 0.0;
    transfer_ps = $realtime;
    reg_write(SPY_CONTROL, 16'h0001);
    spy_issue_ps = transfer_ps + 40.0 * SCK_PS;
    reg_read(SPY_CONTROL, data);
    if (data !== 16'h0000)
      fail($sformatf("SPY_CONTROL reads %04h while the capture runs, expected 0000", data));
    reg_poll(SPY_CONTROL, 16'hFFFF, 16'h0003, 4.0 * EVENT_PS, "spy capture finished on both sides", ok);
    spy_capturing = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (spy_tap_moved[lane])
        fail($sformatf("lane %0d delay moved during the capture, so its words cannot be placed", lane));
    $display("[%0.0f ns] spy capture armed by a write issued at %0.1f ns, finished on both sides",
             $realtime / 1000.0, spy_issue_ps / 1000.0);
  endtask

  // Arming writes cut short after their issuing edge, each at the earliest time after the one
  // before, so every later one reaches each side while a capture runs. Each side must finish the
  // running capture and start the next one SPY_REARM_WORDS after the start of the one before,
  // and SPY_CONTROL must read 0 from the first write until the last capture ends, at the port
  // (a read at the earliest time after the last write) and at the bridge. The words read back
  // are then those of the last capture.
  localparam int SPY_REARM_WORDS = 257;

  bit spy_rearm_watch = 1'b0;
  int spy_starts [2];
  real spy_start_ps [2][4];
  bit spy_held [2];
  int spy_finished [2];

`ifndef TB_NO_INTERNALS
  logic [1:0] spy_writing, spy_waiting;
  logic [1:0] spy_writing_before = 2'b00;
  logic [1:0] spy_captured_before = 2'b00;
  assign spy_writing = {dut.shell.spy_right.writing, dut.shell.spy_left.writing};
  assign spy_waiting = {dut.shell.spy_right.trigger_sync != dut.shell.spy_right.trigger_seen,
                        dut.shell.spy_left.trigger_sync != dut.shell.spy_left.trigger_seen};

  function automatic void spy_watch(input int side);
    if (spy_rearm_watch && spy_writing[side] && !spy_writing_before[side] && spy_starts[side] < 4) begin
      spy_start_ps[side][spy_starts[side]] = $realtime;
      spy_starts[side]++;
    end
    if (spy_rearm_watch && spy_writing[side] && spy_waiting[side])
      spy_held[side] = 1'b1;
    spy_writing_before[side] = spy_writing[side];
  endfunction

  always @(posedge dut.clk_word_left)
    spy_watch(0);

  always @(posedge dut.clk_word_right)
    spy_watch(1);

  always @(posedge dut.clk_core) begin
    for (int side = 0; side < 2; side++)
      if (spy_rearm_watch && dut.shell.spy_captured[side] && !spy_captured_before[side])
        spy_finished[side]++;
    spy_captured_before = dut.shell.spy_captured;
  end
`endif

  // With spacing_cycles set, each later write is issued that many core periods after the one
  // before, at the same phase to the core clock, so its start reaches each side 2 spacing_cycles
  // words after the one before. A start that arrives within the running capture (up to the word
  // that stores word 255) is held and starts the next capture 257 words after it; a later one
  // starts its capture in the word it arrives.
  localparam real CORE_PS = 1.0e6 / 60.0;

  task automatic spy_rearm(input bit first, input int again, input logic [23:0] zero_taps,
                           input int spacing_cycles);
    logic [15:0] data;
    logic [7:0] response;
    real write_ps [4];
    int expect_words;
    bit expect_held;
    bit ok;
    if (first) begin
      reg_read(SPY_POINTER, data);
      if (data !== 16'h0000)
        fail($sformatf("SPY_POINTER reads %04h before its first write, reset value 0000", data));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      spy_tap[lane] = applied_tap[lane];
      spy_tap_moved[lane] = 1'b0;
      if (zero_taps[lane] && spy_tap[lane] != 0)
        fail($sformatf("lane %0d delay at tap %0d when the capture is armed, expected 0", lane, spy_tap[lane]));
    end
    for (int k = 0; k < SPY_GROUPS * SPY_WORDS; k++)
      spy_read_back[k] = 1'b0;
    for (int side = 0; side < 2; side++) begin
      spy_starts[side] = 0;
      spy_held[side] = 1'b0;
      spy_finished[side] = 0;
    end

    spy_capturing = 1'b1;
    spy_rearm_watch = 1'b1;
    for (int k = 0; k <= again; k++) begin
      write_ps[k] = ($realtime > cs_rise_ps + 2 * SCK_PS ? $realtime : cs_rise_ps + 2 * SCK_PS)
                    + SCK_PS / 2 + 39 * SCK_PS;
      if (k > 0 && spacing_cycles > 0) begin
        if (write_ps[k] > write_ps[k - 1] + spacing_cycles * CORE_PS)
          fail($sformatf("spy arming writes cannot be %0d core cycles apart on the SPI port", spacing_cycles));
        write_ps[k] = write_ps[k - 1] + spacing_cycles * CORE_PS;
      end
      spi_timed(1'b0, SPY_CONTROL[14:0], 16'h0001, write_ps[k], 1'b1, data, response);
    end
    expect_held = spacing_cycles == 0 || 2 * spacing_cycles < SPY_REARM_WORDS;
    expect_words = expect_held ? SPY_REARM_WORDS : 2 * spacing_cycles;
    spy_issue_ps = write_ps[0];
    spy_defer_ps = expect_held ? again * SPY_REARM_WORDS * WORD_PS : write_ps[again] - write_ps[0];
    spi_timed(1'b1, SPY_CONTROL[14:0], 16'h0000, $realtime + SCK_PS / 2 + 15 * SCK_PS, 1'b0, data, response);
    if (response !== 8'h01 || data !== 16'h0000)
      fail($sformatf("SPY_CONTROL read at the earliest time after the last arming write answers %02h with %04h, expected 01 with 0000 while a capture runs",
                     response, data));
    reg_poll(SPY_CONTROL, 16'hFFFF, 16'h0003, 8.0 * EVENT_PS, "last spy capture finished on both sides", ok);
`ifndef TB_NO_INTERNALS
    // the watch runs to the end of the last capture, even where SPY_CONTROL reads 3 before it
    for (int k = 0; k < 2 * SPY_WORDS && !(spy_starts[0] > again && spy_starts[1] > again); k++)
      #(WORD_PS);
    #(SPY_WORDS * WORD_PS + 100000.0);
`endif
    spy_capturing = 1'b0;
    spy_rearm_watch = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (spy_tap_moved[lane])
        fail($sformatf("lane %0d delay moved during the capture, so its words cannot be placed", lane));

`ifndef TB_NO_INTERNALS
    for (int side = 0; side < 2; side++) begin
      string name, starts;
      bit spaced;
      name = side ? "right" : "left";
      starts = "";
      spaced = 1'b1;
      for (int k = 0; k < spy_starts[side]; k++) begin
        starts = {starts, $sformatf(" %0.1f", (spy_start_ps[side][k] - spy_issue_ps) / 1000.0)};
        if (k > 0 && ((spy_start_ps[side][k] - spy_start_ps[side][k - 1]) / WORD_PS < expect_words - 0.5
                      || (spy_start_ps[side][k] - spy_start_ps[side][k - 1]) / WORD_PS > expect_words + 0.5))
          spaced = 1'b0;
      end
      $display("[%0.0f ns] spy %s side: arming writes issued %0.1f ns apart, captures started at%0s ns after the first, a start held while capturing %0d, SPY_CONTROL bit set %0d times at the bridge",
               $realtime / 1000.0, name, (write_ps[1] - write_ps[0]) / 1000.0, starts, spy_held[side],
               spy_finished[side]);
      if (spy_starts[side] != again + 1 || spy_held[side] != expect_held || !spaced)
        fail($sformatf("spy %s side: %0d captures started at%0s ns, start held while capturing %0d; expected %0d, each %0d words after the one before, held %0d",
                       name, spy_starts[side], starts, spy_held[side], again + 1, expect_words, expect_held));
      if (spy_finished[side] != 1)
        fail($sformatf("spy %s side: SPY_CONTROL bit set %0d times at the bridge between the first arming write and the end of the last capture, expected once, at that end",
                       name, spy_finished[side]));
    end
`endif
    $display("[%0.0f ns] spy capture armed by %0d writes from %0.1f ns, finished on both sides",
             $realtime / 1000.0, again + 1, spy_issue_ps / 1000.0);
  endtask

  // A SPY_DATA read at the earliest time after a cut-short arming write reaches the buffer while
  // the capture runs. It must be answered 8'h01 and advance the pointer, and its bits must be
  // those of the running capture where the side has stored the word at least a word before the
  // read, those of the earlier capture where it stores it at least a word after, and are not
  // checked where the two meet. The class that the scenario aims at must be the one seen.
  bit peek_watch = 1'b0;
  int peek_class = -1;
  int peek_address;
  bit peek_started [2];

`ifndef TB_NO_INTERNALS
  always @(posedge dut.clk_core)
    if (peek_watch) begin
      for (int side = 0; side < 2; side++)
        if (spy_writing[side])
          peek_started[side] = 1'b1;
      if (dut.shell.spy_read && peek_class < 0) begin
        int side, stored;
        side = dut.shell.spy_group >= 3;
        peek_address = dut.shell.spy_word;
        stored = side ? dut.shell.spy_right.write_addr : dut.shell.spy_left.write_addr;
        if (!spy_writing[side])
          peek_class = peek_started[side] ? 1 : 0;
        else if (peek_address + 1 < stored)
          peek_class = 1;
        else if (peek_address > stored + 1)
          peek_class = 0;
        else
          peek_class = 2;
      end
    end
`endif

  task automatic spy_peek(input int command, input logic [23:0] zero_taps);
    logic [15:0] earlier, during, later, data;
    logic [7:0] response;
    real write_ps;
    int pointer, aim;
    bit ok;
    pointer = command & 16'h07FF;
    aim = (command >> 16) & 1;
    for (int lane = 0; lane < LANES; lane++) begin
      spy_tap[lane] = applied_tap[lane];
      spy_tap_moved[lane] = 1'b0;
      if (zero_taps[lane] && spy_tap[lane] != 0)
        fail($sformatf("lane %0d delay at tap %0d when the capture is armed, expected 0", lane, spy_tap[lane]));
    end
    for (int k = 0; k < SPY_GROUPS * SPY_WORDS; k++)
      spy_read_back[k] = 1'b0;
    reg_write(SPY_POINTER, pointer[15:0]);
    reg_read(SPY_DATA, earlier);
    reg_write(SPY_POINTER, pointer[15:0]);

    spy_capturing = 1'b1;
    peek_class = -1;
    peek_started[0] = 1'b0;
    peek_started[1] = 1'b0;
    peek_watch = 1'b1;
    write_ps = ($realtime > cs_rise_ps + 2 * SCK_PS ? $realtime : cs_rise_ps + 2 * SCK_PS)
               + SCK_PS / 2 + 39 * SCK_PS;
    spi_timed(1'b0, SPY_CONTROL[14:0], 16'h0001, write_ps, 1'b1, data, response);
    spi_timed(1'b1, SPY_DATA[14:0], 16'h0000,
              ($realtime > cs_rise_ps + 2 * SCK_PS ? $realtime : cs_rise_ps + 2 * SCK_PS) + SCK_PS / 2 + 15 * SCK_PS,
              1'b0, during, response);
    spy_issue_ps = write_ps;
    spy_defer_ps = 0.0;
    if (response !== 8'h01)
      fail($sformatf("SPY_DATA read during a capture answers %02h, expected 01", response));
    reg_poll(SPY_CONTROL, 16'hFFFF, 16'h0003, 4.0 * EVENT_PS, "spy capture finished on both sides", ok);
    peek_watch = 1'b0;
    spy_capturing = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (spy_tap_moved[lane])
        fail($sformatf("lane %0d delay moved during the capture, so its words cannot be placed", lane));
    reg_read(SPY_POINTER, data);
    if (data !== 16'(pointer + 1))
      fail($sformatf("SPY_POINTER reads %04h after a SPY_DATA read during a capture from %04h, expected %04h",
                     data, pointer, 16'(pointer + 1)));
    reg_write(SPY_POINTER, pointer[15:0]);
    reg_read(SPY_DATA, later);
    $display("[%0.0f ns] SPY_DATA read of word %03h during a capture: %04h, earlier capture %04h, this capture %04h, word %0s",
             $realtime / 1000.0, pointer, during, earlier, later,
             peek_class == 1 ? "stored before the read" : peek_class == 0 ? "stored after the read"
             : peek_class == 2 ? "stored with the read" : "not read during the capture");
    if (peek_class != aim)
      fail($sformatf("SPY_DATA read of word %03h during a capture: class %0d, the scenario aims at %0d", pointer,
                     peek_class, aim));
    else if (peek_class == 1 && during !== later)
      fail($sformatf("SPY_DATA read of a word already stored: %04h, the capture holds %04h", during, later));
    else if (peek_class == 0 && during !== earlier)
      fail($sformatf("SPY_DATA read of a word not yet stored: %04h, the earlier capture held %04h", during, earlier));
    else if (earlier === later)
      fail($sformatf("word %03h is %04h in both captures, so the read cannot tell them apart", pointer, later));
  endtask

  // A capture while the delay lines move: the arming write is cut short after its issuing edge and
  // a word domain reset is issued at the earliest time after it, so the delay lines of that side
  // walk toward tap 0 while the capture runs. The words stored are rx_word through the delay as it
  // stands, so spy_check places each lane of that side by the words taken before its tap first
  // moved and lets the later words lie as much later in the stream as the delay has shrunk.
  int spy_moved_word [LANES];

  initial
    for (int lane = 0; lane < LANES; lane++)
      spy_moved_word[lane] = -1;
  int spy_tap_low [LANES];

`ifndef TB_NO_INTERNALS
  function automatic void tap_watch(input int lane, input int stored);
    if (spy_capturing && spy_writing[lane / 12]) begin
      if (applied_tap[lane] != spy_tap[lane] && spy_moved_word[lane] < 0)
        spy_moved_word[lane] = stored;
      if (applied_tap[lane] < spy_tap_low[lane])
        spy_tap_low[lane] = applied_tap[lane];
    end
  endfunction

  always @(posedge dut.clk_word_left)
    for (int lane = 0; lane < 12; lane++)
      tap_watch(lane, dut.shell.spy_left.write_addr);

  always @(posedge dut.clk_word_right)
    for (int lane = 12; lane < LANES; lane++)
      tap_watch(lane, dut.shell.spy_right.write_addr);
`endif

  task automatic spy_moving(input bit first, input int reset_bit, input logic [23:0] zero_taps);
    logic [15:0] data;
    logic [7:0] response;
    real write_ps, reset_ps;
    bit ok;
    for (int lane = 0; lane < LANES; lane++) begin
      spy_tap[lane] = applied_tap[lane];
      spy_tap_moved[lane] = 1'b0;
      spy_moved_word[lane] = -1;
      spy_tap_low[lane] = spy_tap[lane];
      if (zero_taps[lane] && spy_tap[lane] != 0)
        fail($sformatf("lane %0d delay at tap %0d when the capture is armed, expected 0", lane, spy_tap[lane]));
    end
    for (int k = 0; k < SPY_GROUPS * SPY_WORDS; k++)
      spy_read_back[k] = 1'b0;

    spy_capturing = 1'b1;
    write_ps = ($realtime > cs_rise_ps + 2 * SCK_PS ? $realtime : cs_rise_ps + 2 * SCK_PS)
               + SCK_PS / 2 + 39 * SCK_PS;
    spi_timed(1'b0, SPY_CONTROL[14:0], 16'h0001, write_ps, 1'b1, data, response);
    reset_ps = ($realtime > cs_rise_ps + 2 * SCK_PS ? $realtime : cs_rise_ps + 2 * SCK_PS)
               + SCK_PS / 2 + 39 * SCK_PS;
    spi_timed(1'b0, RESET_ADDRESS[14:0], 16'(reset_bit), reset_ps, 1'b1, data, response);
    spy_issue_ps = write_ps;
    spy_defer_ps = 0.0;
    reg_poll(SPY_CONTROL, 16'hFFFF, 16'h0003, 4.0 * EVENT_PS, "spy capture finished on both sides", ok);
    spy_capturing = 1'b0;
    begin
      int moved;
      moved = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (spy_moved_word[lane] >= 0) begin
          moved++;
          $display("  spy lane %2d: delay moved from tap %0d in capture word %0d, down to tap %0d", lane,
                   spy_tap[lane], spy_moved_word[lane], spy_tap_low[lane]);
        end
      if (moved == 0)
        fail("no delay line moved during the capture, so the case tests nothing");
    end
    $display("[%0.0f ns] spy capture armed by a write issued at %0.1f ns, reset %0d written %0.1f ns later, finished on both sides",
             $realtime / 1000.0, write_ps / 1000.0, reset_bit, (reset_ps - write_ps) / 1000.0);
  endtask

  task automatic spy_read(input int pointer, input int count);
    logic [15:0] data;
    reg_write(SPY_POINTER, pointer[15:0]);
    for (int k = 0; k < count; k++) begin
      reg_read(SPY_DATA, data);
      if (pointer + k < SPY_GROUPS * SPY_WORDS) begin
        spy_word[pointer + k] = data;
        spy_read_back[pointer + k] = 1'b1;
      end
    end
    reg_read(SPY_POINTER, data);
    if (data !== 16'(pointer + count))
      fail($sformatf("SPY_POINTER reads %04h after %0d SPY_DATA reads from %04h, expected %04h", data, count,
                     pointer, 16'(pointer + count)));
  endtask

  // a group above 5 gives the bad-address response; the pointer is taken to stay where it was
  task automatic spy_refused(input int pointer, input bit write);
    logic [15:0] data;
    if (write)
      reg_write(SPY_POINTER, pointer[15:0]);
    reg_read(SPY_POINTER, data);
    if (data !== pointer[15:0])
      fail($sformatf("SPY_POINTER reads %04h, expected %04h", data, pointer[15:0]));
    reg_read(SPY_DATA, data, 8'h03);
    reg_read(SPY_POINTER, data);
    if (data !== pointer[15:0])
      fail($sformatf("SPY_POINTER reads %04h after a SPY_DATA read of group %0d, expected %04h", data,
                     pointer[10:8], pointer[15:0]));
  endtask

  task automatic spy_check(input logic [23:0] absent, input bit moving);
    bit stream [SPY_BITS];
    real placed [LANES];
    bit found [LANES];
    int words [SPY_GROUPS];

    for (int group = 0; group < SPY_GROUPS; group++) begin
      words[group] = 0;
      for (int k = 0; k < SPY_WORDS; k++)
        words[group] += spy_read_back[group * SPY_WORDS + k];
      if (words[group] == 0)
        fail($sformatf("spy group %0d: no word read back, nothing to compare", group));
    end

    // every lane: the one offset in its stream at which every word read back matches
    for (int lane = 0; lane < LANES; lane++) begin
      int group, nibble, hits, best, best_wrong, wrong;
      longint origin;
      group = lane / 4;
      nibble = 4 * (lane % 4);
      found[lane] = 1'b0;
      if (words[group] == 0)
        continue;
      origin = longint'($floor((spy_issue_ps + spy_defer_ps - SPY_EARLY_WORDS * WORD_PS - start_ps - lane_phase[lane]) / BIT_PS))
               - lane_shift_bits[lane];
      for (int b = 0; b < SPY_BITS; b++)
        stream[b] = sent_bit(lane, origin + b);

      // a lane whose delay moved: placed by the words before the move, and every later word read
      // back must lie at most as many bits later as the delay shrank, never earlier than the word
      // before it
      if (moving && spy_moved_word[lane] >= 0) begin
        int limit, late, before_words, place_hits, shift, last_shift, crossed, bad;
        limit = spy_moved_word[lane];
        late = int'($ceil((spy_tap[lane] - spy_tap_low[lane]) * TAP_PS / BIT_PS));
        before_words = 0;
        for (int k = 0; k < limit; k++)
          before_words += spy_read_back[group * SPY_WORDS + k];
        if (before_words < 8) begin
          fail($sformatf("spy lane %0d: %0d words read back before its delay moved, too few to place it", lane,
                         before_words));
          continue;
        end
        place_hits = 0;
        for (int offset = 0; offset + 4 * SPY_WORDS + 4 * late <= SPY_BITS; offset++) begin
          wrong = 0;
          for (int k = 0; k < limit && wrong == 0; k++)
            if (spy_read_back[group * SPY_WORDS + k]
                && spy_word[group * SPY_WORDS + k][nibble +: 4] !== {stream[offset + 4 * k], stream[offset + 4 * k + 1],
                                                                      stream[offset + 4 * k + 2], stream[offset + 4 * k + 3]})
              wrong++;
          if (wrong == 0) begin
            place_hits++;
            best = offset;
          end
        end
        if (place_hits != 1) begin
          fail($sformatf("spy lane %0d: %0d stretches of the sent stream match the words before its delay moved",
                         lane, place_hits));
          continue;
        end
        last_shift = 0;
        crossed = 0;
        bad = -1;
        for (int k = limit; k < SPY_WORDS && bad < 0; k++) begin
          if (!spy_read_back[group * SPY_WORDS + k])
            continue;
          for (shift = last_shift; shift <= late; shift++)
            if (spy_word[group * SPY_WORDS + k][nibble +: 4] === {stream[best + shift + 4 * k], stream[best + shift + 4 * k + 1],
                                                                  stream[best + shift + 4 * k + 2], stream[best + shift + 4 * k + 3]})
              break;
          if (shift > late)
            bad = k;
          else begin
            crossed += shift != last_shift;
            last_shift = shift;
          end
        end
        if (bad >= 0)
          fail($sformatf("spy lane %0d: word %0d read back lies in no place of the sent stream from %0d to %0d bits after the words before its delay moved (tap %0d down to %0d from word %0d)",
                         lane, bad, last_shift, late, spy_tap[lane], spy_tap_low[lane], limit));
        else begin
          found[lane] = 1'b1;
          placed[lane] = sent_ps(lane, origin + best) + spy_tap[lane] * TAP_PS;
          $display("  spy lane %2d: %0d words before the delay moved match from bit %0d of frame %0d, tap %0d; later words up to %0d bits later, %0d steps seen",
                   lane, before_words, (origin + best) - frame_of(origin + best) * FRAME_BITS, frame_of(origin + best),
                   spy_tap[lane], last_shift, crossed);
        end
        continue;
      end

      hits = 0;
      best = 0;
      best_wrong = SPY_WORDS + 1;
      for (int offset = 0; offset < SPY_OFFSETS; offset++) begin
        wrong = 0;
        for (int k = 0; k < SPY_WORDS && wrong <= best_wrong; k++)
          if (spy_read_back[group * SPY_WORDS + k]
              && spy_word[group * SPY_WORDS + k][nibble +: 4] !== {stream[offset + 4 * k], stream[offset + 4 * k + 1],
                                                                    stream[offset + 4 * k + 2], stream[offset + 4 * k + 3]})
            wrong++;
        hits += wrong == 0;
        if (wrong < best_wrong) begin
          best_wrong = wrong;
          best = offset;
        end
      end

      if (hits == 0) begin
        int k;
        for (k = 0; k < SPY_WORDS; k++)
          if (spy_read_back[group * SPY_WORDS + k]
              && spy_word[group * SPY_WORDS + k][nibble +: 4] !== {stream[best + 4 * k], stream[best + 4 * k + 1],
                                                                    stream[best + 4 * k + 2], stream[best + 4 * k + 3]})
            break;
        fail($sformatf("spy lane %0d: the words read back match no stretch of the sent stream; the nearest, from bit %0d of frame %0d, differs in %0d of %0d words, first in word %0d (read %b, sent %b)",
                       lane, (origin + best) - frame_of(origin + best) * FRAME_BITS, frame_of(origin + best),
                       best_wrong, words[group], k, spy_word[group * SPY_WORDS + k][nibble +: 4],
                       {stream[best + 4 * k], stream[best + 4 * k + 1], stream[best + 4 * k + 2], stream[best + 4 * k + 3]}));
      end else if (hits > 1)
        fail($sformatf("spy lane %0d: %0d stretches of the sent stream match the words read back, so the capture cannot be placed",
                       lane, hits));
      else begin
        found[lane] = 1'b1;
        placed[lane] = sent_ps(lane, origin + best) + spy_tap[lane] * TAP_PS;
        $display("  spy lane %2d%0s: %0d words match from bit %0d of frame %0d, tap %0d, first bit at the sampler %0.1f ns after the arming write",
                 lane, absent[lane] ? string'(" (not present)") : string'(""), words[group],
                 (origin + best) - frame_of(origin + best) * FRAME_BITS, frame_of(origin + best), spy_tap[lane],
                 (placed[lane] - spy_issue_ps - spy_defer_ps) / 1000.0);
      end
    end

    // one sampled word for every lane of a side, taken after the write was issued and before its
    // answer was loaded on the falling SCK edge of cycle 47, or as much later as a capture deferred
    // by a second arming write
    for (int side = 0; side < 2; side++) begin
      real low, high;
      int count;
      low = 1.0e18;
      high = -1.0e18;
      count = 0;
      for (int lane = 12 * side; lane < 12 * side + 12; lane++)
        if (found[lane]) begin
          count++;
          if (placed[lane] < low)
            low = placed[lane];
          if (placed[lane] > high)
            high = placed[lane];
        end
      if (count == 0)
        continue;
      if (high - low >= BIT_PS)
        fail($sformatf("spy %s side: first captured bits %0.0f ps apart at the samplers, more than one bit, so the lanes were not captured from one word",
                       side ? "right" : "left", high - low));
      if (low + BIT_PS <= spy_issue_ps + spy_defer_ps || high > spy_issue_ps + spy_defer_ps + 8.5 * SCK_PS)
        fail($sformatf("spy %s side: first captured bits %0.1f to %0.1f ns after the arming write was issued, less %0.1f ns of deferral, expected after it and before its answer (340 ns)",
                       side ? "right" : "left", (low - spy_issue_ps - spy_defer_ps) / 1000.0,
                       (high - spy_issue_ps - spy_defer_ps) / 1000.0, spy_defer_ps / 1000.0));
      $display("[%0.0f ns] spy %s side: %0d of 12 lanes placed, first captured bits %0.1f to %0.1f ns after the arming write%0s",
               $realtime / 1000.0, side ? "right" : "left", count, (low - spy_issue_ps - spy_defer_ps) / 1000.0,
               (high - spy_issue_ps - spy_defer_ps) / 1000.0,
               spy_defer_ps > 0.0 ? $sformatf(" and %0.1f ns of deferral", spy_defer_ps / 1000.0) : "");
    end
  endtask

  // the spy commands run in a process of their own, because inlined into the command loop they
  // make the 5.046 simulator compiler split the forked main thread and lose its join
  string spy_command;
  int spy_a, spy_b;
  bit spy_busy = 1'b0;

  initial forever begin
    wait (spy_busy);
    case (spy_command)
      "spy_arm": spy_arm(spy_a[0], spy_b[23:0]);
      "spy_rearm": spy_rearm(spy_a[0], spy_a[7:1], spy_b[23:0], spy_a[15:8]);
      "spy_peek": spy_peek(spy_a, spy_b[23:0]);
      "spy_read": spy_read(spy_a, spy_b);
      "spy_refused": spy_refused(spy_a, spy_b[0]);
      "spy_check": spy_check(spy_a[23:0], spy_b[0]);
      "spy_moving": spy_moving(spy_a[0], spy_a[15:8], spy_b[23:0]);
      default: $fatal(1, "unknown command %s", spy_command);
    endcase
    spy_busy = 1'b0;
  end

  task automatic run_commands();
    int fd, count;
    string command;
    int a, b, c, d;
    logic [15:0] data;

    fd = $fopen({dir, "/commands.txt"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open commands.txt");
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s", command);
      if (count != 1)
        break;
      if (command == "startup") begin
        void'($fscanf(fd, "%d %d %h %h", a, b, c, d));
        startup(a, b, {d[7:0], c[15:0]});
      end
      else if (command == "at_ps") begin
        real when;
        void'($fscanf(fd, "%d", a));
        when = a;
        if (when < $realtime)
          fail($sformatf("host schedule overrun: command due at %0.0f ps", when));
        else
          #(when - $realtime);
      end
      else if (command == "write") begin
        void'($fscanf(fd, "%h %h %h", a, b, c));
        reg_write(a[15:0], b[15:0], c[7:0]);
      end
      else if (command == "read") begin
        void'($fscanf(fd, "%h %h %h %h", a, b, c, d));
        reg_read(a[15:0], data, d[7:0]);
        if ((data & c[15:0]) !== (b[15:0] & c[15:0]))
          fail($sformatf("register %04h = %04h, expected %04h under mask %04h", a[15:0], data,
                         b[15:0], c[15:0]));
      end
      else if (command == "read_range") begin
        void'($fscanf(fd, "%h %d %d", a, b, c));
        reg_read(a[15:0], data);
        if (data < b || data > c)
          fail($sformatf("register %04h = %0d, expected %0d to %0d", a[15:0], data, b, c));
      end
      else if (command == "resync_check")
        resync_check();
      else if (command == "half_jump_check") begin
        void'($fscanf(fd, "%d %d %d %d", a, b, c, d));
        half_jump_check(a, b, c, d);
      end
      else if (command == "resync_refused_check") begin
        // the refusal is sticky and the slot crossing number stays valid; REF_LANE goes back
        void'($fscanf(fd, "%d", a));
        reg_read(16'h0002, data);
        if (data[1] !== 1'b1 || data[0] !== 1'b0 || data[4] !== 1'b1)
          fail($sformatf("resync on an unlocked reference lane: STATUS %04h, expected refused, not done, xing_valid", data));
        reg_write(16'h0003, a[15:0]);
        reg_write(16'h0002, 16'h000B);
        reg_read(16'h0002, data);
        if (data[1:0] !== 2'b00)
          fail($sformatf("STATUS %04h after clearing the sticky resync bits", data));
      end
      else if (command == "measure") begin
        void'($fscanf(fd, "%h", a));
        measure(a[23:0]);
      end
      else if (command == "expect_arrival") begin
        void'($fscanf(fd, "%d %d", a, b));
        if (!arrival_valid[a] || arrival[a] != ((b + 96) % 96))
          fail($sformatf("lane %0d arrival %0d (valid %0d), expected word %0d", a, arrival[a],
                         arrival_valid[a], (b + 96) % 96));
      end
      else if (command == "retime") begin
        void'($fscanf(fd, "%d", a));
        for (int i = 0; i < a; i++)
          void'($fscanf(fd, "%d %d", retime_lanes[i], retime_words[i]));
        retime(a);
      end
      else if (command == "reset") begin
        void'($fscanf(fd, "%h", a));
        reg_write(RESET_ADDRESS, a[15:0]);
      end
      else if (command == "reset_release") begin
        // release, then a partition register access at the earliest legal time
        void'($fscanf(fd, "%h", a));
`ifdef TB_STUB
        reg_write(RESET_ADDRESS, 16'h0000);
`else
        run_release("reset_release", a, 0, 0, 0);
`endif
      end
      else if (command == "power_on_access") begin
        void'($fscanf(fd, "%d", a));
        run_release(command, a, 0, 0, 0);
      end
      else if (command == "power_on_port") begin
        void'($fscanf(fd, "%h %h %h %d", a, b, c, d));
        run_release(command, a, b, c, d);
      end
      else if (command == "release_timed") begin
        string kind;
        void'($fscanf(fd, "%s %h %d %h %d", kind, a, b, c, d));
        run_release(kind == "lane" ? "release_lane" : "release_word", a, b, c, d);
      end
      else if (command == "spi_first_edge")
        run_release(command, 0, 0, 0, 0);
      else if (command.substr(0, 3) == "spy_") begin
        void'($fscanf(fd, "%h %h", a, b));
        spy_command = command;
        spy_a = a;
        spy_b = b;
        spy_busy = 1'b1;
        wait (!spy_busy);
      end
      else if (command == "finish")
        ;
      else
        $fatal(1, "unknown command %s", command);
    end
    $fclose(fd);
  endtask

  // checks

  function automatic logic [15:0] crc16(input logic [FRAME_BITS-1:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < FRAME_BITS - 16; i++)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[FRAME_BITS - 1 - i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  task automatic received(input int lane, input int last_bit, output logic [FRAME_BITS-1:0] frame,
                          output bit clean);
    clean = 1;
    for (int i = 0; i < FRAME_BITS; i++) begin
      int k;
      k = last_bit - (FRAME_BITS - 1) + i;
      if (k < 0 || k >= MAX_OUT_BITS || k >= out_last[lane]) begin
        frame[FRAME_BITS - 1 - i] = 1'bx;
        clean = 0;
      end else begin
        frame[FRAME_BITS - 1 - i] = out_bits[lane][k];
        if (!out_good[lane][k])
          clean = 0;
      end
    end
  endtask

  function automatic bit frame_equal(input logic [FRAME_BITS-1:0] got, input logic [FRAME_BITS-1:0] want,
                                 input logic [FRAME_BITS-1:0] care);
    return ((got ^ want) & care) === {FRAME_BITS{1'b0}};
  endfunction

  // frames that a reset cuts or resumes: the expected bits up to a cut and zeros after it, or
  // zeros up to the resume point and the expected bits after it
  localparam logic [3:0] MODE_EXACT = 4'h0;
  localparam logic [3:0] MODE_CUT = 4'h3;
  localparam logic [3:0] MODE_ZERO = 4'h4;
  localparam logic [3:0] MODE_RESUME = 4'h5;
  localparam logic [3:0] MODE_MARKED = 4'h6;
  localparam logic [3:0] MODE_GRID = 4'h7;
  localparam logic [3:0] MODE_RELOCK = 4'h8;
  localparam logic [3:0] MODE_HALF = 4'h9;

  // a frame with a good CRC that carries data: anything but a blank frame with a zero payload
  function automatic bit passes_with_data(input logic [FRAME_BITS-1:0] got);
    return crc16(got) === got[15:0] && !(got[371] === 1'b1 && got[367:16] === '0);
  endfunction

  function automatic string structure_error(input logic [3:0] mode, input logic [FRAME_BITS-1:0] got,
                                            input logic [FRAME_BITS-1:0] want,
                                            input logic [FRAME_BITS-1:0] care);
    int cut;
    cut = FRAME_BITS;
    case (mode)
      MODE_ZERO:
        if (got !== {FRAME_BITS{1'b0}})
          return "not all zero while its domain is in reset";
      MODE_CUT: begin
        for (int i = 0; i < FRAME_BITS; i++)
          if (care[FRAME_BITS - 1 - i] && got[FRAME_BITS - 1 - i] !== want[FRAME_BITS - 1 - i]) begin
            cut = i;
            break;
          end
        for (int i = cut; i < FRAME_BITS; i++)
          if (got[FRAME_BITS - 1 - i] !== 1'b0)
            return $sformatf("bit %0d not zero after the reset cut at bit %0d", i, cut);
      end
      MODE_RESUME: begin
        cut = 0;
        for (int i = FRAME_BITS - 1; i >= 0; i--)
          if (care[FRAME_BITS - 1 - i] && got[FRAME_BITS - 1 - i] !== want[FRAME_BITS - 1 - i]) begin
            cut = i + 1;
            break;
          end
        for (int i = 0; i < cut; i++)
          if (got[FRAME_BITS - 1 - i] !== 1'b0)
            return $sformatf("bit %0d not zero before the resume at bit %0d, bits %0d to %0d %b, expected %b",
                             i, cut, i - i % 4, i - i % 4 + 7, got[FRAME_BITS - 1 - (i - i % 4) -: 8],
                             want[FRAME_BITS - 1 - (i - i % 4) -: 8]);
      end
      default:
        return "";
    endcase
    return "";
  endfunction

  real lane_latency [OUT_LANES];
  int measured_latency;

  // last bit of the frame of compared event n on output lane j, on the grid before a move
  function automatic int frame_last_bit(input int j, input int n);
    return int'($floor((first_bit_ps[ref_lane][first_event + n] + lane_latency[j] - out_phase[j]) / BIT_PS + 0.5)) - 1;
  endfunction

  // Move of half alone on output lane j, events first to last: the stream from the start of the
  // first frame on the old grid to the end of the last on the new one must consist of whole or
  // marked frames, each at the old or new position of its own event, and zeros. The order found
  // is compared with the specification's: the first frame whole on the old grid, zeros, and the
  // frames from the next frame start of the new grid whole. A frame at either position that
  // passes the CRC must be the whole one.
  task automatic half_move_stream(input int j, input int first, input int last, output string problem,
                                  output string found, output string stated, output int passing);
    int k, start, stop, zeros, end_bit, wrong;
    bit clean, matched;
    logic [FRAME_BITS-1:0] got, want, care;
    string tried;

    problem = "";
    found = "";
    stated = "";
    passing = 0;
    start = frame_last_bit(j, first) - (FRAME_BITS - 1);
    stop = frame_last_bit(j, last) + 4 * grid_words;
    k = start;
    zeros = 0;
    while (k <= stop && problem == "") begin
      matched = 0;
      tried = "";
      for (int m = first; m <= last && !matched; m++)
        for (int moved = 0; moved < 2 && !matched; moved++) begin
          end_bit = frame_last_bit(j, m) + moved * 4 * grid_words;
          if (end_bit - (FRAME_BITS - 1) != k || end_bit > stop)
            continue;
          received(j, end_bit, got, clean);
          want = expect_mem[m * OUT_LANES + j];
          care = care_mem[m * OUT_LANES + j];
          if (clean && crc16(got) === got[15:0] && frame_equal(got, want, care))
            matched = 1;
          else if (clean && got[15:0] === ~crc16(got) && got[383:372] === want[383:372])
            matched = 1;
          if (!matched) begin
            wrong = -1;
            for (int i = 0; i < FRAME_BITS; i++)
              if (care[i] && got[i] !== want[i])
                wrong = FRAME_BITS - 1 - i;
            tried = $sformatf("the frame of event %0d on the %0s grid is neither whole nor marked (first wrong bit %0d)",
                              first_event + m, moved ? "new" : "old", wrong);
          end
          if (matched) begin
            if (zeros > 0)
              found = {found, $sformatf(" %0d zero bits,", zeros)};
            found = {found, $sformatf(" %0d %0s on the %0s grid,", first_event + m,
                                      crc16(got) === got[15:0] ? "whole" : "marked", moved ? "new" : "old")};
            zeros = 0;
            k = end_bit + 1;
          end
        end
      if (!matched) begin
        if (k >= out_last[j] || !out_good[j][k])
          problem = $sformatf("bit %0d from the start of event %0d missing or off the bit grid", k - start,
                              first_event + first);
        else if (out_bits[j][k] && tried != "")
          problem = tried;
        else if (out_bits[j][k])
          problem = $sformatf("bit %0d from the start of event %0d neither in a whole or marked frame nor zero",
                              k - start, first_event + first);
        else begin
          zeros++;
          k++;
        end
      end
    end
    if (zeros > 0)
      found = {found, $sformatf(" %0d zero bits,", zeros)};

    // the order that the specification gives
    stated = $sformatf(" %0d %0s on the old grid,", first_event + first, half_regrid >= 0 ? "marked" : "whole");
    k = frame_last_bit(j, first) + 1;
    for (int m = first + 1; m <= last; m++) begin
      end_bit = frame_last_bit(j, m) + 4 * grid_words;
      if (end_bit - (FRAME_BITS - 1) < k || m < half_regrid)
        continue;
      if (end_bit - (FRAME_BITS - 1) > k)
        stated = {stated, $sformatf(" %0d zero bits,", end_bit - (FRAME_BITS - 1) - k)};
      stated = {stated, $sformatf(" %0d whole on the new grid,", first_event + m)};
      k = end_bit + 1;
    end

    // what a downstream board counting on either grid would accept
    for (int m = first; m <= last; m++)
      for (int moved = 0; moved < 2; moved++) begin
        received(j, frame_last_bit(j, m) + moved * 4 * grid_words, got, clean);
        if (clean && crc16(got) === got[15:0]
            && !frame_equal(got, expect_mem[m * OUT_LANES + j], care_mem[m * OUT_LANES + j])) begin
          passing++;
          $display("ERROR output lane %0d at event %0d on the %0s grid: a frame other than the expected one passes the CRC",
                   j, first_event + m, moved ? "new" : "old");
        end
      end
  endtask

  // core clock edges, for the event rate
  int rate_edges = 0;
  real rate_edge_ps [(MAX_PERIODS + 8) * 48];
`ifndef TB_STUB
  always @(posedge dut.clk_core)
    if (rate_edges < (MAX_PERIODS + 8) * 48) begin
      rate_edge_ps[rate_edges] = $realtime;
      rate_edges++;
    end
`endif

  function automatic int rate_edge_index(input real when);
    for (int i = 0; i < rate_edges; i++)
      if (rate_edge_ps[i] >= when)
        return i;
    return rate_edges;
  endfunction

  task automatic check_early_latency(input real latest);
    real t_ref, t_early;
    int measured;
    if (early_event < 0 || early_event >= event_count || early_period < 0 || early_period >= periods
        || resync_half < 0) begin
      fail("early edge latency: event, period or resync phase not known");
      return;
    end
    t_ref = first_bit_ps[ref_lane][first_event + early_event];
    t_early = first_bit_ps[early_lane][early_period];
    if (t_ref == 0.0 || t_early == 0.0) begin
      fail($sformatf("early edge latency: no first bit of lane %0d or of the reference lane", early_lane));
      return;
    end
    measured = int'($floor((t_ref + latest - t_early) / BIT_PS + 0.5));
    $display("EARLY LATENCY %0d bit times from lane %0d in event %0d, %0.1f words before the reference lane, half %0d",
             measured, early_lane, first_event + early_event, (t_ref - t_early) / WORD_PS, resync_half);
    if (measured != (resync_half ? early_latency_half : early_latency_full))
      fail($sformatf("latency %0d bit times from lane %0d at the early window edge, stated %0d with half %0d",
                     measured, early_lane, resync_half ? early_latency_half : early_latency_full, resync_half));
  endtask

  task automatic check_frames();
    real t_in, end_ps, latest, earliest, skew;
    int last_bit, mismatched_events, compared, cut_frames, partial_passing, marked_frames;
    int grid_bits;
    string bad_list;
    bit clean, found, event_bad;
    logic [FRAME_BITS-1:0] got, want, care;
    int relock_lanes, relock_delivered, relock_masked;
    int relock_masked_events, relock_window_events;

    // delineation: the first compared event fixes each lane's position, every later event must
    // follow at exactly one event period
    t_in = first_bit_ps[ref_lane][first_event];
    for (int j = 0; j < OUT_LANES; j++) begin
      found = 0;
      lane_latency[j] = 0.0;
      for (int bits = 600; bits < 1400 && !found; bits++) begin
        last_bit = int'($floor((t_in - out_phase[j]) / BIT_PS)) + bits;
        received(j, last_bit, got, clean);
        // the frame is found by its crossing number and a good CRC, so a wrong payload or status
        // in the first event is reported by the compare below and not as a missing frame
        if (clean && got[383:372] === expect_mem[j][383:372] && crc16(got) === got[15:0]) begin
          found = 1;
          lane_latency[j] = out_phase[j] + (last_bit + 1) * BIT_PS - t_in;
        end
      end
      if (!found)
        fail($sformatf("output lane %0d: no frame of event %0d with a good CRC within 600..1400 bit times",
                       j, first_event));
    end

    latest = -1.0e9;
    earliest = 1.0e9;
    for (int j = 0; j < OUT_LANES; j++)
      if (lane_latency[j] != 0.0) begin
        if (lane_latency[j] > latest)
          latest = lane_latency[j];
        if (lane_latency[j] < earliest)
          earliest = lane_latency[j];
      end
    if (latest < 0.0) begin
      fail("no output lane carries the expected frames, nothing compared");
      return;
    end
    skew = latest - earliest;
    measured_latency = int'($floor((latest + input_shift_ps) / BIT_PS + 0.5));
    $display("LATENCY %0d bit times (%0.3f words, %0.1f ps from the first input bit of the reference lane), lane skew %0.1f ps",
             measured_latency, latest / WORD_PS, latest, skew);
    for (int j = 0; j < OUT_LANES; j++)
      $display("  output lane %2d: last bit ends %0.1f ps after the first input bit", j, lane_latency[j]);
    if (input_shift_ps != 0.0)
      $display("  inputs moved by %0.0f ps: %0.3f bit times from the first input bit itself, %0d from its unmoved position",
               input_shift_ps, latest / BIT_PS, measured_latency);
    if (skew > WORD_PS + 1.0)
      fail($sformatf("lane-to-lane skew %0.1f ps exceeds one word", skew));
    if (expected_latency == 0)
      fail($sformatf("no stated latency to check the measured %0d against", measured_latency));
    else if (measured_latency != expected_latency)
      fail($sformatf("latency %0d bit times, stated %0d", measured_latency, expected_latency));
    if (early_lane >= 0)
      check_early_latency(latest);

    // every event, every lane at the position fixed above; one line per event that differs
    mismatched_events = 0;
    compared = 0;
    cut_frames = 0;
    partial_passing = 0;
    marked_frames = 0;
    relock_masked_events = 0;
    relock_window_events = 0;
    for (int n = 0; n < event_count; n++) begin
      string lanes_xing, lanes_status, lanes_payload, lanes_crc, lanes_missing, status_text;
      string lanes_structure, relock_text, lanes_half;
      string half_found [OUT_LANES];
      string half_error [OUT_LANES];
      event_bad = 0;
      relock_lanes = 0;
      relock_delivered = 0;
      relock_masked = 0;
      relock_text = "";
      lanes_xing = "";
      lanes_status = "";
      lanes_payload = "";
      lanes_crc = "";
      lanes_missing = "";
      lanes_structure = "";
      lanes_half = "";
      for (int j = 0; j < OUT_LANES; j++) begin
        half_found[j] = "";
        half_error[j] = "";
      end
      status_text = "";
      t_in = first_bit_ps[ref_lane][first_event + n];
      for (int j = 0; j < OUT_LANES; j++) begin
        want = expect_mem[n * OUT_LANES + j];
        care = care_mem[n * OUT_LANES + j];
        if (care === {FRAME_BITS{1'b0}})
          continue;
        last_bit = int'($floor((t_in + lane_latency[j] - out_phase[j]) / BIT_PS + 0.5)) - 1;
        grid_bits = grid_event >= 0 ? 4 * grid_words : 0;
        if (grid_event >= 0 && n >= grid_event)
          last_bit += grid_bits;

        if (mode_mem[n * OUT_LANES + j] == MODE_HALF) begin
          string problem, found, stated;
          int last, passing;
          compared++;
          if (n > 0 && mode_mem[(n - 1) * OUT_LANES + j] == MODE_HALF)
            continue;
          last = n;
          while (last + 1 < event_count && mode_mem[(last + 1) * OUT_LANES + j] == MODE_HALF)
            last++;
          half_move_stream(j, n, last, problem, found, stated, passing);
          partial_passing += passing;
          half_found[j] = found.substr(1, found.len() - 2);
          if (problem != "")
            half_error[j] = problem;
          else if (found != stated)
            half_error[j] = $sformatf("%0s, where the specification gives%0s", half_found[j],
                                      stated.substr(0, stated.len() - 2));
          continue;
        end

        // around a grid move the downstream board may count on either grid: a frame that passes
        // the CRC there must be a blank one, and the frame cut by the move must be whole or marked
        if (mode_mem[n * OUT_LANES + j] == MODE_MARKED || mode_mem[n * OUT_LANES + j] == MODE_GRID) begin
          logic [FRAME_BITS-1:0] moved;
          bit moved_clean;
          received(j, last_bit + grid_bits, moved, moved_clean);
          received(j, last_bit, got, clean);
          compared++;
          if (moved_clean && passes_with_data(moved)) begin
            partial_passing++;
            $display("ERROR output lane %0d at event %0d on the new grid: a frame with data passes the CRC",
                     j, first_event + n);
          end
          if (!clean) begin
            event_bad = 1;
            lanes_missing = {lanes_missing, $sformatf(" %0d", j)};
          end else if (mode_mem[n * OUT_LANES + j] == MODE_GRID) begin
            if (passes_with_data(got)) begin
              partial_passing++;
              $display("ERROR output lane %0d at event %0d on the old grid: a frame with data passes the CRC",
                       j, first_event + n);
            end
          end else if (crc16(got) === got[15:0] && frame_equal(got, want, care)) begin
            ;
          end else if (got[15:0] === ~crc16(got) && got[383:372] === want[383:372]) begin
            marked_frames++;
          end else begin
            event_bad = 1;
            lanes_structure = {lanes_structure, $sformatf(" %0d (cut by the grid move, neither whole nor marked%0s)",
                                                          j, crc16(got) === got[15:0] ? string'(", passes the CRC")
                                                                                      : string'(""))};
            if (crc16(got) === got[15:0])
              partial_passing++;
          end
          continue;
        end

        received(j, last_bit, got, clean);
        compared++;
        if (!clean) begin
          event_bad = 1;
          lanes_missing = {lanes_missing, $sformatf(" %0d", j)};
          continue;
        end
        if (mode_mem[n * OUT_LANES + j] == MODE_RELOCK) begin
          relock_lanes++;
          if (crc16(got) === got[15:0] && frame_equal(got, want, care))
            relock_delivered++;
          if (crc16(got) === got[15:0] && frame_equal(got, masked_mem[n * OUT_LANES + j], care))
            relock_masked++;
          continue;
        end
        // a frame other than the expected one that the downstream check would still accept
        if (mode_mem[n * OUT_LANES + j] <= MODE_RESUME && crc16(got) === got[15:0]
            && !frame_equal(got, want, care)) begin
          partial_passing++;
          $display("ERROR output lane %0d in event %0d: a frame other than the expected one passes the CRC",
                   j, first_event + n);
        end
        if (mode_mem[n * OUT_LANES + j] != MODE_EXACT) begin
          string problem;
          problem = structure_error(mode_mem[n * OUT_LANES + j], got, want, care);
          if (problem != "") begin
            event_bad = 1;
            lanes_structure = {lanes_structure, $sformatf(" %0d (%s)", j, problem)};
          end
          continue;
        end
        // a frame cut by a core reset is expected with its CRC complemented
        cut_frames += int'(want[15:0] === ~crc16(want));
        if ((want[15:0] === ~crc16(want) ? ~crc16(got) : crc16(got)) !== got[15:0]) begin
          event_bad = 1;
          lanes_crc = {lanes_crc, $sformatf(" %0d", j)};
        end
        if (!frame_equal(got, want, care)) begin
          event_bad = 1;
          if (got[383:372] !== want[383:372])
            lanes_xing = {lanes_xing, $sformatf(" %0d (%0d, expected %0d)", j, got[383:372], want[383:372])};
          if (((got[371:368] ^ want[371:368]) & care[371:368]) !== 4'h0) begin
            lanes_status = {lanes_status, $sformatf(" %0d", j)};
            status_text = $sformatf(" %b, expected %b", got[371:368], want[371:368]);
          end
          if (got[367:16] !== want[367:16])
            lanes_payload = {lanes_payload, $sformatf(" %0d (bit %0d)", j, first_difference(got[367:16], want[367:16]))};
        end
      end

      // half move, one line for the lanes that agree
      for (int j = 0; j < OUT_LANES; j++) begin
        string lanes;
        if (half_found[j] == "" && half_error[j] == "")
          continue;
        lanes = "";
        for (int k = j; k < OUT_LANES; k++)
          if (k == j || (half_found[k] == half_found[j] && half_error[k] == half_error[j]
                         && (half_found[k] != "" || half_error[k] != ""))) begin
            lanes = {lanes, $sformatf(" %0d", k)};
            if (k > j) begin
              half_found[k] = "";
              half_error[k] = "";
            end
          end
        $display("HALF event %0d, lanes%0s: %0s", first_event + n, lanes, half_found[j]);
        if (half_error[j] != "") begin
          event_bad = 1;
          lanes_half = {lanes_half, lanes, " (", half_error[j], ")"};
        end
      end

      // relock window: the event matches on every lane either the frames with the relocking lane
      // delivered or those with it masked, and once delivered the lane is not masked again
      if (relock_lanes > 0) begin
        relock_window_events++;
        if (relock_masked == relock_lanes)
          relock_masked_events++;
        if (relock_delivered == relock_lanes && relock_masked != relock_lanes) begin
          if (relock_first_event < 0)
            relock_first_event = first_event + n;
        end else if (relock_masked == relock_lanes && relock_delivered != relock_lanes) begin
          if (relock_first_event >= 0) begin
            event_bad = 1;
            relock_text = $sformatf(" relocking lane masked again after its delivery in event %0d;",
                                    relock_first_event);
          end
        end else if (relock_delivered != relock_lanes || relock_masked != relock_lanes) begin
          event_bad = 1;
          relock_text = $sformatf(" %0d of %0d lanes match the frames with the relocking lane delivered and %0d those with it masked;",
                                  relock_delivered, relock_lanes, relock_masked);
        end
      end
      if (event_bad) begin
        begin
          string text;
          text = $sformatf("event %0d differs:", first_event + n);
          if (relock_text != "")
            text = {text, relock_text};
          if (lanes_missing != "")
            text = {text, " missing or off-grid bits on lanes", lanes_missing, ";"};
          if (lanes_crc != "")
            text = {text, " output CRC bad on lanes", lanes_crc, ";"};
          if (lanes_xing != "")
            text = {text, " crossing number on lanes", lanes_xing, ";"};
          if (lanes_status != "")
            text = {text, " status", status_text, " on lanes", lanes_status, ";"};
          if (lanes_payload != "")
            text = {text, " payload on lanes", lanes_payload, ";"};
          if (lanes_half != "")
            text = {text, " half move on lanes", lanes_half, ";"};
          if (lanes_structure != "")
            text = {text, " reset frame on lanes", lanes_structure, ";"};
          fail(text);
        end
        if (mismatched_events < 64)
          bad_list = {bad_list, $sformatf(" %0d", first_event + n)};
        mismatched_events++;
      end
    end
    if (mismatched_events > 0)
      $display("events with differences:%s%s", bad_list, mismatched_events > 64 ? " ..." : "");
    $display("compared %0d frames of %0d events (%0d expected cut by a core reset), %0d events with differences",
             compared, event_count, cut_frames, mismatched_events);
    if (grid_event >= 0)
      $display("GRID moved %0d words from event %0d, %0d frames cut by the move and marked",
               grid_words, first_event + grid_event, marked_frames);
    $display("PARTIAL %0d frames differ from the expected frame and pass the CRC", partial_passing);
    if (partial_passing > 0)
      fail($sformatf("%0d frames that differ from the expected frame pass the CRC", partial_passing));
    if (relock_window_events > 0) begin
      $display("RELOCK events: %0d in the window, %0d with the lane masked, first delivered event %0d",
               relock_window_events, relock_masked_events, relock_first_event);
      if (relock_masked_events == 0)
        fail("relocking lane never masked in its window");
      if (relock_first_event < 0)
        fail("relocking lane not delivered again within its window");
    end

    // event rate: core cycles between the ends of the first and the last compared frame
`ifndef TB_STUB
    if (event_count > 1) begin
      int cycles;
      cycles = rate_edge_index(first_bit_ps[ref_lane][first_event + event_count - 1] + latest) -
               rate_edge_index(first_bit_ps[ref_lane][first_event] + latest);
      $display("RATE %0d events, %0d without a difference on any lane, %0d core cycles for %0d event periods, %0.4f events per 48 core cycles",
               event_count, event_count - mismatched_events, cycles, event_count - 1,
               48.0 * (event_count - 1) / cycles);
      if (cycles != 48 * (event_count - 1))
        fail($sformatf("%0d core cycles for %0d event periods, expected 48 each", cycles, event_count - 1));
    end
`endif
  endtask

  function automatic int first_difference(input logic [351:0] got, input logic [351:0] want);
    for (int i = 0; i < 352; i++)
      if (got[351 - i] !== want[351 - i])
        return 16 + i;
    return -1;
  endfunction

  // relock of one lane, from a clean signal to the first valid write into its elastic buffer
  // after its receiver has left LOCKED. The count starts at the first bit of the frame that
  // carries the phase step, or at the release of the receiver reset
`ifndef TB_NO_INTERNALS
  for (genvar lane = 0; lane < LANES; lane++) begin : relock_watch
    if (tpg_map_pkg::LANE_PRESENT[lane]) begin : present
      always @(posedge dut.partition.lane[lane].receiver.rx_rst_n)
        if (lane == relock_lane && startup_done_ps > 0.0) begin
          relock_start_ps = $realtime;
          relock_lost_ps = -1.0;
          relock_done_ps = -1.0;
        end

      // one line per judged tap and per lock state
      always @(dut.partition.lane[lane].receiver.rx.state)
        if (lane == relock_lane && startup_done_ps > 0.0) begin
          string name;
          name = dut.partition.lane[lane].receiver.rx.state.name();
          if (name == "SCAN_NEXT")
            $display("[%0.0f ns] lane %0d tap %0d judged", $realtime / 1000.0, lane,
                     dut.partition.lane[lane].receiver.rx.delay_tap);
          else if (name != "SCAN_SETTLE" && name != "SCAN_SEARCH")
            $display("[%0.0f ns] lane %0d receiver %s tap %0d", $realtime / 1000.0, lane, name,
                     dut.partition.lane[lane].receiver.rx.delay_tap);
        end

      always @(posedge dut.partition.lane[lane].receiver.rx.clk_word)
        if (lane == relock_lane && relock_start_ps >= 0.0 && $realtime >= relock_start_ps &&
            relock_done_ps < 0.0) begin
          if (relock_lost_ps < 0.0) begin
            if (!dut.partition.lane[lane].receiver.rx.locked)
              relock_lost_ps = $realtime;
          end else if (dut.partition.lane[lane].receiver.buffer_write &&
                       dut.partition.lane[lane].receiver.buffer_write_data[19]) begin
            relock_done_ps = $realtime;
          end
        end
    end
  end
`endif

  task automatic relock_report();
    real words;
    if (relock_lane < 0)
      return;
    if (relock_start_ps < 0.0) begin
      fail($sformatf("relock of lane %0d: no phase step or receiver reset release seen", relock_lane));
      return;
    end
    if (relock_lost_ps < 0.0) begin
      fail($sformatf("relock of lane %0d: the receiver never left LOCKED after %0.0f ns", relock_lane,
                     relock_start_ps / 1000.0));
      return;
    end
    if (relock_done_ps < 0.0) begin
      fail($sformatf("relock of lane %0d: no cell delivered after the lock was lost at %0.0f ns",
                     relock_lane, relock_lost_ps / 1000.0));
      return;
    end
    words = (relock_done_ps - relock_start_ps) / WORD_PS;
    $display("RELOCK lane %0d: clean signal at %0.1f ns, left LOCKED at %0.1f ns, first delivered cell written at %0.1f ns, %0.1f words (%0.2f events), bound %0d words",
             relock_lane, relock_start_ps / 1000.0, relock_lost_ps / 1000.0, relock_done_ps / 1000.0,
             words, words / 96.0, relock_bound_words);
    if (words > relock_bound_words)
      fail($sformatf("relock of lane %0d took %0.1f words, over the bound of %0d", relock_lane, words,
                     relock_bound_words));
  endtask

`ifdef TB_TRACE
  // reset edges and slot zero against the reference lane frames
  always @(dut.rst_core_n or dut.rst_word_left_n or dut.rst_word_right_n)
    $display("[%0.0f ns] resets core %b left %b right %b, slot %0d, %0.2f events after the first bit of reference frame 0",
             $realtime / 1000.0, dut.rst_core_n, dut.rst_word_left_n, dut.rst_word_right_n,
             dut.partition.timing.slot, ($realtime - start_ps) / EVENT_PS);
  always @(posedge dut.clk_core)
    if (dut.partition.timing.slot == 0 && $test$plusargs("trace_slot"))
      $display("[%0.0f ns] slot 0 at %0.3f events, slot_xing %0d valid %b", $realtime / 1000.0,
               ($realtime - start_ps) / EVENT_PS, dut.partition.timing.slot_xing, dut.partition.timing.xing_valid);

  // receiver state changes, for debugging a scenario
  for (genvar lane = 0; lane < LANES; lane++) begin : trace
    if (tpg_map_pkg::LANE_PRESENT[lane]) begin : present
      always @(dut.partition.lane[lane].receiver.rx.state)
        $display("[%0.0f ns] lane %0d receiver %s tap %0d", $realtime / 1000.0, lane,
                 dut.partition.lane[lane].receiver.rx.state.name(),
                 dut.partition.lane[lane].receiver.rx.delay_tap);
    end
  end
`endif

  // main

  real end_ps;

  initial begin
    real limit_ps;
    wait (loaded);
    end_ps = start_ps + (first_event + event_count + 3.6) * EVENT_PS;
    fork
      run_commands();
      begin
        #(start_ps + 10.0 * EVENT_PS);
        capture = 1;
      end
    join
    if ($realtime < end_ps)
      #(end_ps - $realtime);
    for (int j = 0; j < OUT_LANES; j++)
      fill_bits(j, int'(($realtime - out_phase[j]) / BIT_PS) - 1);
    check_frames();
    relock_report();
    crossing_report();
    if (failures == 0)
      $display("TEST %s: PASS", test_name);
    else
      $display("TEST %s: FAIL (%0d errors)", test_name, failures);
    $finish;
  end

  // watchdog; a long spy read-back runs on after the last frame
  initial begin
    int spare;
    wait (loaded);
    if (!$value$plusargs("watchdog_events=%d", spare))
      spare = 40;
    #(start_ps + (periods + spare) * EVENT_PS);
    $display("TEST %s: FAIL (time-out at %0.0f ns)", test_name, $realtime / 1000.0);
    $finish;
  end

`include "kit_io.svh"

endmodule
