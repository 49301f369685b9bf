module tpg_partition
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_por_core_n,
  input  logic                   rst_core_n,

  input  logic                   clk_word_left,
  input  logic                   rst_word_left_n,
  input  logic                   clk_word_right,
  input  logic                   rst_word_right_n,

  // lanes without a receiver leave their rx_word open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_LANES*4-1:0] rx_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_LANES*7-1:0] delay_tap,
  output logic [OUT_LANES*4-1:0] tx_word,

  input  logic                   ref_toggle,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [14:0]            reg_addr,
  input  logic [15:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_error,
  output logic [15:0]            reg_rdata
);

  localparam int SIDE_LANES = NUM_LANES / 2;
  localparam int SIDE_OUT_LANES = OUT_LANES / 2;
  localparam int QUIET_CYCLES = 8;

  // event timing
  logic [5:0]           slot;
  logic                 slot_zero_pulse;
  logic [31:0]          event_count;
  logic [XING_BITS-1:0] slot_xing;
  logic                 xing_valid;
  logic                 half;
  logic [1:0]           xing_phase;
  // only the request for the event one slot zero back is read, at the header of its frame
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]           blank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [191:0]         arrival;
  logic                 measure_done;
  logic                 resync_done;
  logic                 resync_refused;
  logic                 regrid;
  logic                 measure_req_left;
  logic                 measure_req_right;
  logic                 measure_ack_left;
  logic                 measure_ack_right;
  logic [95:0]          arrival_left;
  logic [95:0]          arrival_right;
  logic [NUM_LANES*XING_BITS-1:0] lane_head_xing;
  logic [NUM_LANES-1:0] lane_head_valid;

  logic                 resync_request;
  logic                 measure_request;
  logic [4:0]           ref_lane;
  logic [5:0]           slot_offset;
  logic [1:0]           xing_trim;
  logic [3:0]           good_frames;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LANES-1:0] lane_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_LANES-1:0] lane_reset;
  logic [NUM_LANES-1:0] lane_locked;

  event_timing #(
    .LANE_PRESENT(LANE_PRESENT)
  ) timing (
    .clk_core,
    .rst_por_n(rst_por_core_n),
    .rst_core_n,
    .ref_toggle,
    .resync(resync_request),
    .measure(measure_request),
    .ref_lane,
    .slot_offset,
    .xing_trim,
    .lane_locked,
    .measure_req_left,
    .measure_req_right,
    .measure_ack_left,
    .measure_ack_right,
    .arrival_left,
    .arrival_right,
    .lane_head_xing,
    .lane_head_valid,
    .slot,
    /* verilator lint_off PINCONNECTEMPTY */
    .slot_zero(),
    /* verilator lint_on PINCONNECTEMPTY */
    .slot_zero_pulse,
    .event_count,
    .slot_xing,
    .xing_valid,
    .half,
    .xing_phase,
    .blank,
    .arrival,
    .measure_done,
    .resync_done,
    .resync_refused
  );

  // core phase toggle, read by each word domain on its falling edge, and a registered copy of the
  // power-on reset that only resets the word-domain synchronizers asynchronously
  logic core_toggle;
  logic por_word_reset_n;

  always_ff @(posedge clk_core)
    if (!rst_por_core_n) begin
      core_toggle <= 1'b0;
      por_word_reset_n <= 1'b0;
    end else begin
      core_toggle <= !core_toggle;
      por_word_reset_n <= 1'b1;
    end

  // word domains, index 0 left and 1 right
  logic [1:0]       clk_word;
  logic [1:0]       rst_word_n;
  logic [1:0][6:0]  word_count;
  logic [1:0]       count_reload;
  logic [1:0][6:0]  read_position;
  logic [1:0]       count_valid;
  logic [1:0]       cross_enable;
  logic [1:0]       status_launch_n;
  logic [1:0]       half_word;
  logic [1:0]       regrid_word;
  logic [1:0]       read_holding;
  logic [1:0][3:0]  good_frames_word;
  logic [1:0][SIDE_LANES-1:0] lane_reset_word;
  logic [1:0]       measure_request_word;
  logic [1:0]       measure_ack_word;
  logic [1:0][95:0] arrival_word;
  logic [NUM_LANES-1:0] arrival_valid_lane;
  logic [NUM_LANES*7-1:0] arrival_lane;

  assign clk_word = {clk_word_right, clk_word_left};
  assign rst_word_n = {rst_word_right_n, rst_word_left_n};
  assign measure_request_word = {measure_req_right, measure_req_left};
  assign {measure_ack_right, measure_ack_left} = measure_ack_word;
  assign arrival_left = arrival_word[0];
  assign arrival_right = arrival_word[1];

  // Each domain reset passes one more word flop before use, one per lane next to its receiver
  // and two kept copies for the counter and output side and for the status side, so that no
  // shell flop drives a whole side. Every unit of the domain sees the reset a word after the port.
  // The counter and output side takes the domain reset only up to its first release after a
  // core power-on reset, so a host reset of the domain never cuts an output frame. The arrival
  // handshake is cleared by the same reset and only held by the status reset, because the core
  // keeps its request level through a host reset of the domain.
  logic [1:0] rst_timing_n;
  logic [1:0] rst_status_n;
  logic [1:0] powered_word;

  for (genvar s = 0; s < 2; s++) begin : side
    logic timing_reset_n;
    logic status_reset_n;
    logic output_started;
    logic powered_meta;
    logic powered;

    // The core power-on reset is asserted at once and released through two word flops. The
    // core toggle that enables the other crossings stops while it is asserted, so it cannot go
    // through the gated settings.
    (* crossing = "capture" *) always_ff @(posedge clk_word[s] or negedge por_word_reset_n)
      if (!por_word_reset_n) begin
        powered_meta <= 1'b0;
        powered <= 1'b0;
      end else begin
        powered_meta <= 1'b1;
        powered <= powered_meta;
      end

    assign powered_word[s] = powered;

    always_ff @(posedge clk_word[s])
      output_started <= powered_word[s] && (output_started || rst_word_n[s]);

    (* keep *)
    always_ff @(posedge clk_word[s])
      timing_reset_n <= rst_word_n[s] || output_started;

    (* keep *)
    always_ff @(posedge clk_word[s])
      status_reset_n <= rst_word_n[s];

    assign rst_timing_n[s] = timing_reset_n;
    assign rst_status_n[s] = status_reset_n;

    // Crossings with the core are captured and launched only on the word edges between two core
    // edges, so that their hold separation is a full word at any phase the divider check accepts.
    // The core toggle is sampled half a word after each core edge, so its retimed copy changes on
    // exactly those word edges, and cross_enable is high in each word that ends on one.
    logic toggle_sampled;
    logic toggle_captured;
    logic toggle_previous;
    logic enable;
    logic status_launch;

    (* crossing = "capture" *) always_ff @(negedge clk_word[s])
      toggle_sampled <= core_toggle;

    always_ff @(posedge clk_word[s]) begin
      toggle_captured <= toggle_sampled;
      toggle_previous <= toggle_captured;
      enable <= toggle_captured != toggle_previous;
    end

    assign cross_enable[s] = enable;

    // status reset copy for the core
    (* crossing = "launch" *) always_ff @(posedge clk_word[s])
      if (enable)
        status_launch <= status_reset_n;

    assign status_launch_n[s] = status_launch;

    word_timing words (
      .clk_word(clk_word[s]),
      .rst_word_n(rst_timing_n[s]),
      .slot_zero_pulse,
      .word_count(word_count[s]),
      .count_valid(count_valid[s]),
      .reload(count_reload[s])
    );

    // quasi-static host settings and the grid move of a resync
    sync_bit #(.WIDTH(2 + 4 + SIDE_LANES)) settings_sync (
      .clk(clk_word[s]),
      .enable(cross_enable[s]),
      .d({regrid, half, good_frames, lane_reset[s*SIDE_LANES +: SIDE_LANES]}),
      .q({regrid_word[s], half_word[s], good_frames_word[s], lane_reset_word[s]})
    );

    // Output buffer read position of the side, registered once next to the word counter. Byte k
    // is written at the core edge that starts word 2 OUT_START + 2 + 2k and read one word later,
    // so the first word of a frame leaves 4 words after the start of slot OUT_START. A copy in
    // every buffer put the counter's reload on a path to eight buffers across the side.
    read_pointer #(.READ_WORD((2 * OUT_START + 2) % EVENT_WORDS)) reads (
      .clk_word(clk_word[s]),
      .rst_word_n(rst_timing_n[s]),
      .reload(count_reload[s]),
      .word_count(word_count[s]),
      .count_valid(count_valid[s]),
      .half(half_word[s]),
      .regrid(regrid_word[s]),
      .position(read_position[s]),
      .holding(read_holding[s])
    );

    logic [95:0] arrival_now;
    for (genvar i = 0; i < SIDE_LANES; i++) begin : arrival_lane_pack
      assign arrival_now[i*8 +: 8] = {arrival_valid_lane[s*SIDE_LANES + i],
                                      arrival_lane[(s*SIDE_LANES + i)*7 +: 7]};
    end

    sync_snapshot #(.WIDTH(96)) arrival_snapshot (
      .clk(clk_word[s]),
      .enable(cross_enable[s]),
      .rst_n(rst_timing_n[s]),
      .hold(!rst_status_n[s]),
      .request(measure_request_word[s]),
      .data_in(arrival_now),
      .acknowledge(measure_ack_word[s]),
      .data_out(arrival_word[s])
    );
  end

  // lanes
  logic [NUM_LANES*ENERGY_BITS-1:0] lane_energy;
  logic [NUM_LANES-1:0] locked_word;
  logic [NUM_LANES-1:0] crc_toggle;
  logic [NUM_LANES-1:0] sequence_toggle;
  logic [NUM_LANES-1:0] lock_loss_toggle;
  logic [NUM_LANES-1:0] window_toggle;
  logic [NUM_LANES-1:0] unpack_report;
  logic [NUM_LANES-1:0] unpack_masked;
  logic [NUM_LANES-1:0] unpack_crc_error;

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane
    localparam int SIDE = l / SIDE_LANES;

    if (LANE_PRESENT[l]) begin : receiver
      logic        rx_rst_n;
      logic        buffer_write;
      logic [5:0]  buffer_write_addr;
      logic [20:0] buffer_write_data;
      logic [5:0]  buffer_read_addr;
      logic [20:0] buffer_read_data;
      logic        locked_rx;
      logic [3:0]  toggle_rx;
      logic        locked_launch;
      logic [3:0]  toggle_launch;

      always_ff @(posedge clk_word[SIDE])
        rx_rst_n <= rst_word_n[SIDE] && !lane_reset_word[SIDE][l % SIDE_LANES];

      link_rx rx (
        .clk_word(clk_word[SIDE]),
        .rst_n(rx_rst_n),
        .rx_word(rx_word[l*4 +: 4]),
        .delay_tap(delay_tap[l*7 +: 7]),
        .word_count(word_count[SIDE]),
        .count_valid(count_valid[SIDE]),
        .good_frames(good_frames_word[SIDE]),
        .buf_we(buffer_write),
        .buf_addr(buffer_write_addr),
        .buf_wdata(buffer_write_data),
        .locked(locked_rx),
        .arrival(arrival_lane[l*7 +: 7]),
        .arrival_valid(arrival_valid_lane[l]),
        .crc_error(toggle_rx[0]),
        .lock_loss(toggle_rx[1]),
        .window_error(toggle_rx[2]),
        .sequence_error(toggle_rx[3])
      );

      // the receiver launches its lock level and event toggles on any word edge, so they are
      // launched again into the core on the edges between core edges
      (* crossing = "launch" *) always_ff @(posedge clk_word[SIDE])
        if (cross_enable[SIDE]) begin
          locked_launch <= locked_rx;
          toggle_launch <= toggle_rx;
        end

      assign locked_word[l] = locked_launch;
      assign {sequence_toggle[l], window_toggle[l], lock_loss_toggle[l], crc_toggle[l]} = toggle_launch;

      lane_buffer #(.WIDTH(21), .DEPTH(64)) buffer (
        .clk_word(clk_word[SIDE]),
        .write_enable(buffer_write),
        .write_addr(buffer_write_addr),
        .write_data(buffer_write_data),
        .clk_core,
        .read_addr(buffer_read_addr),
        .read_data(buffer_read_data)
      );

      unpacker unpack (
        .clk_core,
        .rst_n(rst_core_n),
        .slot,
        .slot_xing,
        .xing_valid,
        .lane_enable(lane_enable[l]),
        .lane_reset(lane_reset[l]),
        .buf_addr(buffer_read_addr),
        .buf_rdata(buffer_read_data),
        .energy(lane_energy[l*ENERGY_BITS +: ENERGY_BITS]),
        .head_xing(lane_head_xing[l*XING_BITS +: XING_BITS]),
        .head_valid(lane_head_valid[l]),
        .report(unpack_report[l]),
        .masked(unpack_masked[l]),
        .crc_error(unpack_crc_error[l])
      );
    end else begin : absent
      assign delay_tap[l*7 +: 7] = '0;
      assign locked_word[l] = 1'b0;
      assign arrival_lane[l*7 +: 7] = '0;
      assign arrival_valid_lane[l] = 1'b0;
      assign {crc_toggle[l], lock_loss_toggle[l], window_toggle[l], sequence_toggle[l]} = '0;
      assign lane_energy[l*ENERGY_BITS +: ENERGY_BITS] = '0;
      assign lane_head_xing[l*XING_BITS +: XING_BITS] = '0;
      assign lane_head_valid[l] = 1'b0;
      assign {unpack_report[l], unpack_masked[l], unpack_crc_error[l]} = '0;
    end
  end

  // lane status into the core
  sync_bit #(.WIDTH(NUM_LANES)) locked_sync (
    .clk(clk_core),
    .enable(1'b1),
    .d(locked_word),
    .q(lane_locked)
  );

  // a receiver reset clears its toggles, so events are ignored while the lane or its word
  // domain is in reset and for a few cycles after; the events are delayed two cycles so the
  // synchronized reset always arrives first
  logic [1:0] domain_reset_core;

  sync_bit #(.WIDTH(2)) domain_reset_sync (
    .clk(clk_core),
    .enable(1'b1),
    .d(~status_launch_n),
    .q(domain_reset_core)
  );

  logic [NUM_LANES-1:0] crc_event;
  logic [NUM_LANES-1:0] lock_loss_event;
  logic [NUM_LANES-1:0] window_event;
  logic [NUM_LANES-1:0] masked_event;

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_events
    logic [3:0] pulse;
    logic [3:0] pulse_late [2];
    logic [3:0] quiet_count;

    sync_toggle crc_sync (
      .clk(clk_core), .rst_n(rst_por_core_n), .toggle_in(crc_toggle[l]), .pulse(pulse[0]));
    sync_toggle sequence_sync (
      .clk(clk_core), .rst_n(rst_por_core_n), .toggle_in(sequence_toggle[l]), .pulse(pulse[1]));
    sync_toggle lock_loss_sync (
      .clk(clk_core), .rst_n(rst_por_core_n), .toggle_in(lock_loss_toggle[l]), .pulse(pulse[2]));
    sync_toggle window_sync (
      .clk(clk_core), .rst_n(rst_por_core_n), .toggle_in(window_toggle[l]), .pulse(pulse[3]));

    always_ff @(posedge clk_core)
      if (!rst_por_core_n) begin
        pulse_late[0] <= '0;
        pulse_late[1] <= '0;
        quiet_count <= 4'(QUIET_CYCLES);
      end else begin
        pulse_late[0] <= pulse;
        pulse_late[1] <= pulse_late[0];
        if (lane_reset[l] || domain_reset_core[l / SIDE_LANES])
          quiet_count <= 4'(QUIET_CYCLES);
        else if (quiet_count != '0)
          quiet_count <= quiet_count - 4'd1;
      end

    // a crossing sequence error counts with the CRC errors
    assign crc_event[l] = quiet_count == '0 && (pulse_late[1][0] || pulse_late[1][1]);
    assign lock_loss_event[l] = quiet_count == '0 && pulse_late[1][2];
    assign window_event[l] = quiet_count == '0 && pulse_late[1][3];
    assign masked_event[l] = unpack_report[l] && unpack_masked[l];
  end

  // event flags for the output status, reported once per event after cell 47
  logic event_masked;
  logic event_crc_error;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      event_masked <= 1'b0;
      event_crc_error <= 1'b0;
    end else if (|unpack_report) begin
      event_masked <= |(unpack_report & unpack_masked);
      event_crc_error <= |(unpack_report & unpack_crc_error);
    end

  // crossbar and sort
  logic [NUM_PORTS*KEY_BITS-1:0] port_key;
  logic [NUM_BINS-1:0]           bin_start;

  xbar route (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .start(slot == 6'(SCHED_START)),
    .energy_in(lane_energy),
    .key_out(port_key),
    .bin_start
  );

  // control
  logic                              expansion_start;
  logic                              active_bank;
  logic                              table_bank;
  logic [6:0]                        table_addr;
  logic [NUM_BINS-1:0]               table_write;
  logic [ADDRESS_BITS-1:0]           table_wdata;
  logic [NUM_BINS*ADDRESS_BITS-1:0]  table_rdata;
  logic [NUM_LANES*7-1:0]            arrival_reg_word;
  logic [NUM_LANES-1:0]              arrival_reg_valid;

  assign expansion_start = slot == 6'(SORT_DONE % SLOT_CYCLES);

  for (genvar l = 0; l < NUM_LANES; l++) begin : arrival_unpack
    assign arrival_reg_word[l*7 +: 7] = arrival[l*8 +: 7];
    assign arrival_reg_valid[l] = arrival[l*8 + 7];
  end

  control_regs control (
    .clk(clk_core),
    .rst_n(rst_por_core_n),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_error,
    .reg_rdata,
    .resync_request,
    .measure_request,
    .ref_lane,
    .slot_offset,
    .xing_trim,
    .good_frames,
    .resync_done,
    .resync_refused,
    .measure_done,
    .xing_valid,
    .half,
    .xing_phase,
    .slot_xing,
    .event_count,
    .arrival_word(arrival_reg_word),
    .arrival_valid(arrival_reg_valid),
    .lane_enable,
    .lane_reset,
    .lane_locked,
    .crc_error_event(crc_event),
    .lock_loss_event,
    .window_error_event(window_event),
    .masked_event,
    .expansion_start,
    .active_bank,
    .table_bank,
    .table_addr,
    .table_write,
    .table_wdata,
    .table_rdata
  );

  // sort and expansion, kept cells at a stride of EXP_ORDER_SLOTS ranks per bin
  logic [NUM_BINS*EXP_ORDER_SLOTS*CELL_WORD_BITS-1:0] cells;
  logic [NUM_BINS*SUM_BITS-1:0]                      sums;

  for (genvar b = 0; b < NUM_BINS; b++) begin : bin
    localparam int WIDTH = int'(BIN_WIDTH[b*8 +: 8]);
    localparam int BUDGET = int'(BIN_BUDGET[b*8 +: 8]);
    localparam int DEPTH = int'(BIN_DEPTH[b*8 +: 8]);
    localparam int PORT_BASE = int'(BIN_PORT_BASE[b*16 +: 16]);

    logic [BUDGET*KEY_BITS-1:0]       kept_key;
    logic                             sort_done;
    logic [BUDGET*CELL_WORD_BITS-1:0] bin_cells;

    bin_sort #(
      .W(WIDTH),
      .K(BUDGET),
      .P(DEPTH)
    ) sorter (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .start(bin_start[b]),
      .key_in(port_key[PORT_BASE*KEY_BITS +: WIDTH*KEY_BITS]),
      .key_out(kept_key),
      .done(sort_done),
      .discarded(sums[b*SUM_BITS +: SUM_BITS])
    );

    expansion #(.BIN(b)) expand (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .start(sort_done),
      .read_bank(table_bank),
      .key_in(kept_key),
      .cells(bin_cells),
      .host_addr(table_addr),
      .host_write(table_write[b]),
      .host_wdata(table_wdata),
      .host_rdata(table_rdata[b*ADDRESS_BITS +: ADDRESS_BITS])
    );

    assign cells[b*EXP_ORDER_SLOTS*CELL_WORD_BITS +: EXP_ORDER_SLOTS*CELL_WORD_BITS] =
      (EXP_ORDER_SLOTS*CELL_WORD_BITS)'(bin_cells);
  end

  // output frames
  logic [5:0]             payload_index;
  logic [OUT_LANES*8-1:0] payload;
  logic [OUT_LANES*8-1:0] out_byte;
  logic [5:0]             out_index;
  logic                   out_valid;

  packer pack (
    .cells,
    .sums,
    .payload_index,
    .payload
  );

  tx_frame frame (
    .clk(clk_core),
    .rst_n(rst_por_core_n),
    .slot,
    .core_active(rst_core_n),
    .slot_xing,
    .xing_valid,
    .blank_request(blank[1]),
    .lane_masked(event_masked),
    .crc_error(event_crc_error),
    .bank(active_bank),
    .payload_index,
    .payload,
    .out_byte,
    .out_index,
    .out_valid,
    .regrid
  );

  for (genvar j = 0; j < OUT_LANES; j++) begin : out_lane
    localparam int SIDE = j / SIDE_OUT_LANES;

    out_buffer buffer (
      .clk_core,
      .write_enable(out_valid),
      .write_index(out_index),
      .write_byte(out_byte[j*8 +: 8]),
      .clk_word(clk_word[SIDE]),
      .rst_word_n(rst_timing_n[SIDE]),
      .position(read_position[SIDE]),
      .count_valid(count_valid[SIDE]),
      .blank(read_holding[SIDE]),
      .tx_word(tx_word[j*4 +: 4])
    );
  end

endmodule
