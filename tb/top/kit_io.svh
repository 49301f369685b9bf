  // board test kit mode

  localparam string KIT_STREAM_TITLE = "# seafloor-tpg stream 1";
  localparam string KIT_WRITES_TITLE = "# seafloor-tpg register writes 1";

  // bit time 0 sits where the scenarios put the first bit of reference frame 0, a quarter bit
  // past the reference grid, so the latency figure is the one of the other runs
  localparam real KIT_BASE_PS = 1002604.0;

  string kit_dir;
  string kit_out;
  bit kit_loaded = 0;
  bit kit_bits [$];
  int kit_first [LANES];
  int kit_count [LANES];
  int kit_origin [LANES];
  int kit_events;
  int kit_lead;
  int kit_reference;
  logic [23:0] kit_lock_lanes;
  logic [15:0] kit_write_address [$];
  logic [15:0] kit_write_data [$];
  real kit_zero_ps;
  int kit_tail_events;
  int kit_spy_event;
  int kit_spy_start;
  int kit_spy_words;

  task automatic kit_refuse(input string text);
    $display("ERROR kit: %s", text);
    $display("TEST %s: FAIL (kit input refused)", test_name);
    $fatal(1, "kit input refused");
  endtask

  task automatic kit_read_stream(input int lane);
    string path, line, key, value;
    int fd, number, header_done, origin_seen, lane_seen, direction_seen, rate_seen, number_value;
    path = $sformatf("%s/in/lane_%02d.bits", kit_dir, lane);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      kit_refuse($sformatf("cannot open %s", path));
      return;
    end
    kit_first[lane] = kit_bits.size();
    number = 0;
    header_done = 0;
    origin_seen = 0;
    lane_seen = 0;
    direction_seen = 0;
    rate_seen = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      if (number == 1) begin
        if (line != {KIT_STREAM_TITLE, "\n"})
          kit_refuse($sformatf("%s:1: not the stream title line", path));
        continue;
      end

      // header
      if (line.len() > 0 && line[0] == "#") begin
        if (header_done)
          kit_refuse($sformatf("%s:%0d: header line after the bits", path, number));
        if ($sscanf(line, "# %s %s", key, value) != 2)
          kit_refuse($sformatf("%s:%0d: header line is not '# key value'", path, number));
        if (key == "lane") begin
          if ($sscanf(value, "%d", number_value) != 1 || number_value != lane)
            kit_refuse($sformatf("%s: header lane %s in the file of lane %0d", path, value, lane));
          lane_seen = 1;
        end else if (key == "direction") begin
          if (value != "in")
            kit_refuse($sformatf("%s: direction %s, expected in", path, value));
          direction_seen = 1;
        end else if (key == "rate_mbps") begin
          if (value != "480")
            kit_refuse($sformatf("%s: rate_mbps %s, the lanes run at 480", path, value));
          rate_seen = 1;
        end else if (key == "time_origin_bits") begin
          origin_seen = $sscanf(value, "%d", kit_origin[lane]) == 1;
        end else if (key == "events")
          void'($sscanf(value, "%d", kit_events));
        else if (key == "lead_events")
          void'($sscanf(value, "%d", kit_lead));
        else if (key != "source")
          kit_refuse($sformatf("%s:%0d: unknown header key %s", path, number, key));
        continue;
      end

      // bits
      header_done = 1;
      for (int i = 0; i < line.len(); i++)
        case (line[i])
          "0": kit_bits.push_back(1'b0);
          "1": kit_bits.push_back(1'b1);
          " ", "\t", "\r", "\n": ;
          default: kit_refuse($sformatf("%s:%0d: character '%c' in the bits", path, number, line[i]));
        endcase
    end
    $fclose(fd);
    if (number == 0)
      kit_refuse($sformatf("%s: empty file", path));
    if (!lane_seen || !direction_seen || !rate_seen)
      kit_refuse($sformatf("%s: header key lane, direction or rate_mbps missing", path));
    if (!origin_seen)
      kit_refuse($sformatf("%s: no time_origin_bits, so the lane cannot be placed in time", path));
    kit_count[lane] = kit_bits.size() - kit_first[lane];
    if (kit_count[lane] == 0)
      kit_refuse($sformatf("%s: no bits", path));
  endtask

  task automatic kit_read_writes();
    string path, line;
    int fd, number, address, data, lane;
    path = {kit_out, "/register_writes.txt"};
    if (!$value$plusargs("kit_writes=%s", path))
      path = {kit_dir, "/register_writes.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      kit_refuse($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    kit_reference = -1;
    kit_lock_lanes = 'x;
    while ($fgets(line, fd) > 0) begin
      number++;
      if (number == 1) begin
        if (line != {KIT_WRITES_TITLE, "\n"})
          kit_refuse($sformatf("%s:1: not the register writes title line", path));
      end else if ($sscanf(line, "# reference_lane %d", lane) == 1)
        kit_reference = lane;
      else if ($sscanf(line, "# lock_lanes 0x%h", data) == 1)
        kit_lock_lanes = data[23:0];
      else if ($sscanf(line, "%h %h", address, data) == 2 && line.len() == 10) begin
        kit_write_address.push_back(address[15:0]);
        kit_write_data.push_back(data[15:0]);
      end else if (line != "\n")
        kit_refuse($sformatf("%s:%0d: line not understood", path, number));
    end
    $fclose(fd);
    if (kit_reference < 0 || $isunknown(kit_lock_lanes))
      kit_refuse($sformatf("%s: reference_lane or lock_lanes missing", path));
  endtask

  // true in kit mode, where the scenario files are not read
  function automatic bit kit_requested();
    return $value$plusargs("kit=%s", kit_dir);
  endfunction

  task automatic kit_load();
    int latest;
    if (!$value$plusargs("dir=%s", kit_out))
      $fatal(1, "no +dir for the kit run's output");
    if (!$value$plusargs("test=%s", test_name))
      test_name = kit_out;
    if (!$value$plusargs("variant=%d", variant))
      $fatal(1, "no +variant");
    if (!$value$plusargs("kit_tail=%d", kit_tail_events))
      kit_tail_events = 3;
    if (!$value$plusargs("kit_spy_event=%d", kit_spy_event))
      kit_spy_event = -1;
    if (!$value$plusargs("kit_spy_start=%h", kit_spy_start))
      kit_spy_start = 0;
    if (!$value$plusargs("kit_spy_words=%d", kit_spy_words))
      kit_spy_words = 6 * 256;
    kit_events = -1;
    kit_lead = -1;
    for (int lane = 0; lane < LANES; lane++)
      kit_read_stream(lane);
    kit_read_writes();
    if (kit_events <= 0 || kit_lead < 0)
      kit_refuse("the input streams give no events or lead_events");

    // bit time 0 whole events after the base time, so that the first bit of every lane follows it
    latest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (-kit_origin[lane] > latest)
        latest = -kit_origin[lane];
    kit_zero_ps = KIT_BASE_PS + EVENT_PS * ((latest + FRAME_BITS - 1) / FRAME_BITS);
    start_ps = kit_zero_ps;
    ref_lane = kit_reference;
    $display("kit: %0d events after %0d lead-in frames from %s, bit time 0 at %0.3f ns, reference lane %0d, %0d register writes",
             kit_events, kit_lead, kit_dir, kit_zero_ps / 1000.0, kit_reference, kit_write_address.size());
    kit_loaded = 1;
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : kit_tx
    initial begin
      real when;
      logic level;
      wait (kit_loaded);
      #1;
      level = kit_bits[kit_first[lane]];
      lane_in[lane] = level;
      for (int i = 1; i < kit_count[lane]; i++)
        if (kit_bits[kit_first[lane] + i] !== level) begin
          when = kit_zero_ps + (kit_origin[lane] + i) * BIT_PS;
          #(when - $realtime);
          level = kit_bits[kit_first[lane] + i];
          lane_in[lane] = level;
        end
    end
  end

  // bring-up sequence of the kit chapter, step by step
  task automatic kit_bringup();
    logic [15:0] data, high;
    logic [7:0] response;
    bit ok;
    int arrival_word, phase, trim;

    ok = 0;
    while (!ok && $realtime < 400000000.0) begin
      spi_transfer(1'b1, 15'h7F03, 16'h0000, data, response);
      ok = response === 8'h01 && data[3:2] != 2'b00;
    end
    if (!ok || data[3]) begin
      fail($sformatf("power-on sequence %0s: CLOCK_STATUS %04h", ok ? "failed" : "not finished", data));
      return;
    end
    reg_poll(16'h0000, 16'hFFFF, {variant ? 4'hB : 4'hA, 12'h001}, 400000000.0, "ID after power-on", ok);
    reg_read(16'h0007, data);
    if (!data[0])
      fail($sformatf("LAYOUT %04h, bit 0 clear", data));

    foreach (kit_write_address[k])
      reg_write(kit_write_address[k], kit_write_data[k]);

    ok = 0;
    while (!ok && $realtime < kit_zero_ps - 20 * EVENT_PS) begin
      reg_read(16'h000C, data);
      reg_read(16'h000D, high);
      ok = ({high[7:0], data} & kit_lock_lanes) == kit_lock_lanes;
    end
    if (!ok) begin
      fail($sformatf("lanes %06h not locked 20 events before event 0 (locked %02h%04h)", kit_lock_lanes,
                     high[7:0], data));
      return;
    end
    $display("[%0.0f ns] kit: lanes %06h locked", $realtime / 1000.0, kit_lock_lanes);

    reg_write(16'h0002, 16'h0023);
    reg_write(16'h0001, 16'h0002);
    reg_poll(16'h0002, 16'h0020, 16'h0020, 20 * EVENT_PS, "measure_done", ok);
    reg_read(16'h0020 + kit_reference, data);
    if (!data[15])
      fail($sformatf("ARRIVAL[%0d] %04h, not valid", kit_reference, data));
    arrival_word = data[6:0];
    reg_read(16'h0002, data);
    phase = data[9:8];
    trim = (arrival_word - phase - 1 + 96) % 3;
    reg_write(16'h0005, trim[15:0]);
    reg_write(16'h0001, 16'h0001);
    reg_poll(16'h0002, 16'h0013, 16'h0011, 20 * EVENT_PS, "resync_done and xing_valid", ok);
    reg_write(16'h0001, 16'h0008);
    $display("[%0.0f ns] kit: arrival %0d, crossing phase %0d, XING_TRIM %0d, resync done %0.1f events before event 0",
             $realtime / 1000.0, arrival_word, phase, trim, (kit_zero_ps - $realtime) / EVENT_PS);
    if ($realtime > kit_zero_ps - 4 * EVENT_PS)
      fail($sformatf("bring-up finished %0.1f events before event 0, the lead-in is too short",
                     (kit_zero_ps - $realtime) / EVENT_PS));
  endtask

  // output lanes from bit time 0 to the end of the frame of the last event, and a few more
  task automatic kit_dump();
    int fd, first, last, bad;
    real end_time;
    string path;
    end_time = kit_zero_ps + (kit_events + kit_tail_events) * EVENT_PS + 1200 * BIT_PS;
    if ($realtime < end_time)
      #(end_time - $realtime);
    for (int j = 0; j < OUT_LANES; j++) begin
      if (out_last[j] < 0) begin
        fail($sformatf("output lane %0d never toggled", j));
        continue;
      end
      last = int'($floor(($realtime - out_phase[j]) / BIT_PS)) - 1;
      fill_bits(j, last + 1);
      first = int'($ceil((kit_zero_ps - out_phase[j]) / BIT_PS));
      if (last >= MAX_OUT_BITS)
        kit_refuse($sformatf("run too long for the output arrays (%0d bits)", last));
      path = $sformatf("%s/out/lane_%02d.bits", kit_out, j);
      fd = $fopen(path, "w");
      if (fd == 0)
        kit_refuse($sformatf("cannot write %s", path));
      $fdisplay(fd, "%s", KIT_STREAM_TITLE);
      $fdisplay(fd, "# lane %0d", j);
      $fdisplay(fd, "# direction out");
      $fdisplay(fd, "# rate_mbps 480");
      $fdisplay(fd, "# time_origin_bits %0d", int'($floor((out_phase[j] + first * BIT_PS - kit_zero_ps) / BIT_PS + 0.5)));
      $fdisplay(fd, "# source top-level testbench");
      bad = 0;
      for (int k = first; k <= last; k += 96) begin
        string text;
        text = "";
        for (int i = k; i < k + 96 && i <= last; i++) begin
          text = {text, out_bits[j][i] ? "1" : "0"};
          bad += !out_good[j][i];
        end
        $fdisplay(fd, "%s", text);
      end
      $fclose(fd);
      if (bad > 0)
        fail($sformatf("output lane %0d: %0d bits of the dump unknown or off the bit grid", j, bad));
    end
    $display("[%0.0f ns] kit: output lanes written to %s/out, bit time 0 to %0d", $realtime / 1000.0, kit_out,
             int'((end_time - kit_zero_ps) / BIT_PS));
  endtask

  // spy capture armed in traffic, read back in the chapter's order and written as a spy word file
  task automatic kit_spy();
    logic [15:0] data;
    real armed_ps;
    bit ok;
    int fd;
    if (kit_spy_event < 0)
      return;
    if ($realtime > kit_zero_ps + kit_spy_event * EVENT_PS) begin
      fail("spy capture due before the bring-up ended");
      return;
    end
    #(kit_zero_ps + kit_spy_event * EVENT_PS - $realtime);

    // the write is issued on the rising SCK edge of cycle 39
    armed_ps = $realtime + 40.0 * SCK_PS;
    reg_write(SPY_CONTROL, 16'h0001);
    reg_poll(SPY_CONTROL, 16'h0003, 16'h0003, 4.0 * EVENT_PS, "spy capture finished on both sides", ok);
    fd = $fopen({kit_out, "/spy_words.txt"}, "w");
    $fdisplay(fd, "# seafloor-tpg spy 1");
    $fdisplay(fd, "# pointer_start 0x%03h", kit_spy_start[10:0]);
    $fdisplay(fd, "# armed_bit_time %0d", int'($floor((armed_ps - kit_zero_ps) / BIT_PS)));
    $fdisplay(fd, "# source top-level testbench");
    reg_write(SPY_POINTER, kit_spy_start[15:0]);
    for (int k = 0; k < kit_spy_words; k++) begin
      reg_read(SPY_DATA, data);
      $fdisplay(fd, "%04h", data);
    end
    $fclose(fd);
    reg_read(SPY_POINTER, data);
    if (data !== 16'(kit_spy_start + kit_spy_words))
      fail($sformatf("SPY_POINTER reads %04h after %0d SPY_DATA reads from %03h", data, kit_spy_words, kit_spy_start));
    $display("[%0.0f ns] kit: spy capture armed %0.0f bit times after bit time 0, %0d words read from %03h",
             $realtime / 1000.0, (armed_ps - kit_zero_ps) / BIT_PS, kit_spy_words, kit_spy_start);
  endtask

  initial begin
    wait (kit_loaded);
    #(kit_zero_ps - 4 * EVENT_PS);
    capture = 1;
  end

  initial begin
    wait (kit_loaded);
    fork
      kit_dump();
      begin
        kit_bringup();
        if (failures == 0)
          kit_spy();
      end
    join
    if (failures == 0)
      $display("TEST %s: PASS", test_name);
    else
      $display("TEST %s: FAIL (%0d errors)", test_name, failures);
    $finish;
  end

  initial begin
    int spare;
    wait (kit_loaded);
    if (!$value$plusargs("watchdog_events=%d", spare))
      spare = 40;
    #(kit_zero_ps + (kit_events + kit_tail_events + spare) * EVENT_PS);
    $display("TEST %s: FAIL (time-out at %0.0f ns)", test_name, $realtime / 1000.0);
    $finish;
  end
