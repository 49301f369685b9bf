`timescale 1ps/1fs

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

  // power-on refused: the status that the sequencer must report instead of releasing
  bit expect_refused = 0;
  int refused_clock_status;
  int refused_phase_status;

  logic [FRAME_BITS-1:0] frame_mem [LANES*MAX_PERIODS];
  logic [11:0] nbits_mem [LANES*MAX_PERIODS];
  logic [FRAME_BITS-1:0] expect_mem [OUT_LANES*MAX_COMPARED];
  logic [FRAME_BITS-1:0] care_mem [OUT_LANES*MAX_COMPARED];
  logic [3:0] mode_mem [OUT_LANES*MAX_COMPARED];

  real lane_phase [LANES];
  real drift_amplitude [LANES];
  real drift_period [LANES];
  int lane_shift_bits [LANES];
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
  initial begin
    int fd;
    int lane, phase, amplitude, period;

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
    loaded = 1;
  end

  // serial lanes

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
        for (int i = 0; i < FRAME_BITS; i++) begin
          logic value;
          value = (i < count) ? frame[FRAME_BITS - 1 - i] : idle_level[0];
          when = base + (lane_shift_bits[lane] + i) * BIT_PS + drift_ps(lane, m + i / real'(FRAME_BITS));
          if (i == 0)
            first_bit_ps[lane][m] = when;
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

  task automatic spi_transfer(input bit read, input logic [14:0] address, input logic [15:0] wdata,
                              output logic [15:0] rdata, output logic [7:0] response);
    logic [55:0] out_word;
    logic [55:0] in_word;
    out_word = {read, address, 8'h00, read ? 16'h0000 : wdata, 8'h00, 8'h00};
    spi_cs_n = 1'b0;
    spi_mosi = out_word[55];
    #(SCK_PS);
    for (int c = 0; c < 56; c++) begin
      in_word[55 - c] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_PS / 2);
      spi_sck = 1'b0;
      if (c < 55)
        spi_mosi = out_word[54 - c];
      #(SCK_PS / 2);
    end

    // CS_N at the earliest legal time after the last edge
    #(CS_HOLD_PS - SCK_PS / 2);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_PS);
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
    if (trim != 0)
      reg_write(16'h0005, trim);
    $display("[%0.0f ns] reference lane %0d arrival %0d, crossing phase %0d, XING_TRIM %0d",
             $realtime / 1000.0, ref_lane, arrival[ref_lane], phase, trim);

    // resync
    reg_write(16'h0001, 16'h0001);
    resync_check();
    reg_read(16'h0002, data);
    $display("[%0.0f ns] resync done: STATUS %04h, half %0d, crossing phase %0d", $realtime / 1000.0,
             data, data[7], data[9:8]);
    startup_done_ps = $realtime;
    if ($realtime > start_ps + (first_event - 4) * EVENT_PS)
      fail($sformatf("start-up finished at event %0d, after the first compared event %0d",
                     int'(($realtime - start_ps) / EVENT_PS), first_event));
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

  // The SPI port cannot place a request in the first core cycle after a reset ends, because the
  // release itself takes a transfer. The register bus is therefore driven from the testbench for
  // that one cycle, between the bridge and the partition.
  task automatic bus_access_after_release(input int which);
`ifdef __ICARUS__
    // Icarus cannot force the logic variables of tpg_top, so this check runs in Verilator only
    $display("[%0.0f ns] register bus access after reset %0d not made under Icarus", $realtime / 1000.0, which);
`elsif TB_STUB
`else
    int cycles;
    case (which)
      1: @(posedge dut.rst_core_n);
      2: @(posedge dut.rst_word_left_n);
      default: @(posedge dut.rst_word_right_n);
    endcase
    @(posedge dut.clk_core);
    #1;
    force dut.reg_req = 1'b1;
    force dut.reg_write = 1'b0;
    force dut.reg_addr = 15'h0000;
    @(posedge dut.clk_core);
    #1;
    release dut.reg_req;
    release dut.reg_write;
    release dut.reg_addr;
    cycles = 0;
    while (dut.reg_ack !== 1'b1 && cycles < 8) begin
      @(posedge dut.clk_core);
      #1;
      cycles++;
    end
    if (dut.reg_ack !== 1'b1 || cycles > 3)
      fail($sformatf("register bus: no acknowledge within 4 cycles of a read in the first cycle after reset %0d ends", which));
    else if (dut.reg_error !== 1'b0 || dut.reg_rdata !== {variant ? 4'hB : 4'hA, 12'h001})
      fail($sformatf("register bus: read of ID in the first cycle after reset %0d ends gives error %b data %04h",
                     which, dut.reg_error, dut.reg_rdata));
    else
      $display("[%0.0f ns] register bus read in the first cycle after reset %0d ends: acknowledged after %0d cycles",
               $realtime / 1000.0, which, cycles + 1);
`endif
  endtask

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
        fork
          reg_write(RESET_ADDRESS, 16'h0000);
          bus_access_after_release(a);
        join
        reg_read(16'h0000, data);
        if (data !== {variant ? 4'hB : 4'hA, 12'h001})
          fail($sformatf("ID after reset release reads %04h", data));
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
  localparam logic [3:0] MODE_CUT_CRC = 4'h2;
  localparam logic [3:0] MODE_CUT = 4'h3;
  localparam logic [3:0] MODE_ZERO = 4'h4;
  localparam logic [3:0] MODE_RESUME = 4'h5;

  function automatic string structure_error(input logic [3:0] mode, input logic [FRAME_BITS-1:0] got,
                                            input logic [FRAME_BITS-1:0] want,
                                            input logic [FRAME_BITS-1:0] care);
    int cut;
    int last;
    last = (mode == MODE_CUT_CRC) ? FRAME_BITS - 16 : FRAME_BITS;
    cut = last;
    case (mode)
      MODE_ZERO:
        if (got !== {FRAME_BITS{1'b0}})
          return "not all zero while its domain is in reset";
      MODE_CUT, MODE_CUT_CRC: begin
        for (int i = 0; i < last; i++)
          if (care[FRAME_BITS - 1 - i] && got[FRAME_BITS - 1 - i] !== want[FRAME_BITS - 1 - i]) begin
            cut = i;
            break;
          end
        if (mode == MODE_CUT_CRC && cut < 16)
          return $sformatf("header differs at bit %0d before the reset", cut);
        for (int i = cut; i < last; i++)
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

  // core clock edges, for the event rate
  int core_edges = 0;
  real core_edge_ps [(MAX_PERIODS + 8) * 48];
`ifndef TB_STUB
  always @(posedge dut.clk_core)
    if (core_edges < (MAX_PERIODS + 8) * 48) begin
      core_edge_ps[core_edges] = $realtime;
      core_edges++;
    end
`endif

  function automatic int core_edge_index(input real when);
    for (int i = 0; i < core_edges; i++)
      if (core_edge_ps[i] >= when)
        return i;
    return core_edges;
  endfunction

  task automatic check_frames();
    real t_in, end_ps, latest, earliest, skew;
    int last_bit, mismatched_events, compared;
    string bad_list;
    bit clean, found, event_bad;
    logic [FRAME_BITS-1:0] got, want, care;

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
    measured_latency = int'($floor(latest / BIT_PS + 0.5));
    $display("LATENCY %0d bit times (%0.3f words, %0.1f ps from the first input bit of the reference lane), lane skew %0.1f ps",
             measured_latency, latest / WORD_PS, latest, skew);
    for (int j = 0; j < OUT_LANES; j++)
      $display("  output lane %2d: last bit ends %0.1f ps after the first input bit", j, lane_latency[j]);
    if (skew > WORD_PS + 1.0)
      fail($sformatf("lane-to-lane skew %0.1f ps exceeds one word", skew));
    if (expected_latency == 0)
      fail($sformatf("no stated latency to check the measured %0d against", measured_latency));
    else if (measured_latency != expected_latency)
      fail($sformatf("latency %0d bit times, stated %0d", measured_latency, expected_latency));

    // every event, every lane at the position fixed above; one line per event that differs
    mismatched_events = 0;
    compared = 0;
    for (int n = 0; n < event_count; n++) begin
      string lanes_xing, lanes_status, lanes_payload, lanes_crc, lanes_missing, status_text;
      string lanes_structure;
      event_bad = 0;
      lanes_xing = "";
      lanes_status = "";
      lanes_payload = "";
      lanes_crc = "";
      lanes_missing = "";
      lanes_structure = "";
      status_text = "";
      t_in = first_bit_ps[ref_lane][first_event + n];
      for (int j = 0; j < OUT_LANES; j++) begin
        want = expect_mem[n * OUT_LANES + j];
        care = care_mem[n * OUT_LANES + j];
        if (care === {FRAME_BITS{1'b0}})
          continue;
        last_bit = int'($floor((t_in + lane_latency[j] - out_phase[j]) / BIT_PS + 0.5)) - 1;
        received(j, last_bit, got, clean);
        compared++;
        if (!clean) begin
          event_bad = 1;
          lanes_missing = {lanes_missing, $sformatf(" %0d", j)};
          continue;
        end
        if (mode_mem[n * OUT_LANES + j] != MODE_EXACT) begin
          string problem;
          problem = structure_error(mode_mem[n * OUT_LANES + j], got, want, care);
          if (problem != "") begin
            event_bad = 1;
            lanes_structure = {lanes_structure, $sformatf(" %0d (%s)", j, problem)};
          end
          if (mode_mem[n * OUT_LANES + j] == MODE_CUT_CRC && crc16(got) !== got[15:0]) begin
            event_bad = 1;
            lanes_crc = {lanes_crc, $sformatf(" %0d", j)};
          end
          continue;
        end
        if (crc16(got) !== got[15:0]) begin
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
      if (event_bad) begin
        begin
          string text;
          text = $sformatf("event %0d differs:", first_event + n);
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
    $display("compared %0d frames of %0d events, %0d events with differences", compared, event_count,
             mismatched_events);

    // event rate: core cycles between the ends of the first and the last compared frame
`ifndef TB_STUB
    if (event_count > 1) begin
      int cycles;
      cycles = core_edge_index(first_bit_ps[ref_lane][first_event + event_count - 1] + latest) -
               core_edge_index(first_bit_ps[ref_lane][first_event] + latest);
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
        $display("[%0.0f ns] lane %0d receiver %s tap %0d good taps %b", $realtime / 1000.0, lane,
                 dut.partition.lane[lane].receiver.rx.state.name(),
                 dut.partition.lane[lane].receiver.rx.delay_tap,
                 dut.partition.lane[lane].receiver.rx.good_taps);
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
    if (failures == 0)
      $display("TEST %s: PASS", test_name);
    else
      $display("TEST %s: FAIL (%0d errors)", test_name, failures);
    $finish;
  end

  // watchdog
  initial begin
    wait (loaded);
    #(start_ps + (periods + 40) * EVENT_PS);
    $display("TEST %s: FAIL (time-out at %0.0f ns)", test_name, $realtime / 1000.0);
    $finish;
  end

endmodule
