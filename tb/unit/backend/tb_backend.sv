module tb_backend;
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;

  localparam int MAX_EVENTS = 64;
  localparam int MAX_OPS = 512;
  localparam int FIRST_EVENT_PERIOD = 2;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  always #8 clk = !clk;

  // vectors
  logic [15:0]  event_info [MAX_EVENTS];
  logic [NUM_BINS*EXP_ORDER_SLOTS*KEY_BITS-1:0] key_mem [MAX_EVENTS];
  logic [NUM_BINS*SUM_BITS-1:0] sum_mem [MAX_EVENTS];
  logic [383:0] frame_mem [MAX_EVENTS*OUT_LANES];
  logic [95:0]  op_mem [MAX_OPS];
  logic [31:0]  meta [2];
  int events;
  string vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: no +vectors folder");
      $finish;
    end
    $readmemh({vectors, "/meta.hex"}, meta);
    if (meta[0] == 0 || meta[0] > MAX_EVENTS || meta[1] >= MAX_OPS) begin
      $display("FAIL: vector folder %s holds %0d events and %0d operations", vectors, meta[0], meta[1]);
      $finish;
    end
    $readmemh({vectors, "/events.hex"}, event_info, 0, meta[0] - 1);
    $readmemh({vectors, "/keys.hex"}, key_mem, 0, meta[0] - 1);
    $readmemh({vectors, "/sums.hex"}, sum_mem, 0, meta[0] - 1);
    $readmemh({vectors, "/frames.hex"}, frame_mem, 0, meta[0]*OUT_LANES - 1);
    $readmemh({vectors, "/ops.hex"}, op_mem, 0, meta[1]);
    events = int'(meta[0]);
  end

  // event grid
  int cycle = 0;
  logic [5:0] slot;
  logic rst_n;
  int period;

  always @(posedge clk) cycle <= cycle + 1;
  assign slot = 6'(cycle % SLOT_CYCLES);
  assign period = cycle / SLOT_CYCLES;
  assign rst_n = cycle >= RESET_CYCLES;

  // event being sorted: its kept lists arrive at SORT_DONE and are held for a period
  int sort_event;
  int info_event;
  int status_event;
  logic done;

  assign sort_event = (cycle - SORT_DONE) / SLOT_CYCLES - FIRST_EVENT_PERIOD;
  assign info_event = period - FIRST_EVENT_PERIOD;
  assign status_event = (cycle - SLOT_CYCLES) / SLOT_CYCLES - FIRST_EVENT_PERIOD;
  assign done = cycle >= SORT_DONE && slot == 6'(SORT_DONE % SLOT_CYCLES)
                && sort_event >= 0 && sort_event < events;

  logic [NUM_BINS*EXP_ORDER_SLOTS*KEY_BITS-1:0] keys;
  logic [NUM_BINS*SUM_BITS-1:0] sums;

  assign keys = (cycle >= SORT_DONE && sort_event >= 0 && sort_event < events) ? key_mem[sort_event] : '0;
  assign sums = (cycle >= SORT_DONE && sort_event >= 0 && sort_event < events) ? sum_mem[sort_event] : '0;

  logic [15:0] info;
  logic [15:0] status_info;
  assign info = (info_event >= 0 && info_event < events) ? event_info[info_event] : 16'h0004;
  assign status_info = (cycle >= SLOT_CYCLES && status_event >= 0 && status_event < events)
                       ? event_info[status_event] : 16'h0000;

  // register bus
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [14:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [15:0] reg_rdata;

  logic active_bank;
  logic table_bank;
  logic [6:0] table_addr;
  logic [NUM_BINS-1:0] table_write;
  logic [ADDRESS_BITS-1:0] table_wdata;
  logic [NUM_BINS*ADDRESS_BITS-1:0] table_rdata;
  logic expansion_start;

  assign expansion_start = slot == 6'(SORT_DONE % SLOT_CYCLES);

  control_regs control (
    .clk, .rst_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .resync_request(), .measure_request(), .ref_lane(), .slot_offset(), .xing_trim(), .good_frames(),
    .resync_done(1'b0), .resync_refused(1'b0), .measure_done(1'b0), .xing_valid(1'b0), .half(1'b0),
    .xing_phase(2'd0), .slot_xing(12'd0), .event_count(32'(period)),
    .arrival_word('0), .arrival_valid('0),
    .lane_enable(), .lane_reset(), .lane_locked('0),
    .crc_error_event('0), .lock_loss_event('0), .window_error_event('0), .masked_event('0),
    .expansion_start, .active_bank, .table_bank, .table_addr, .table_write, .table_wdata,
    .table_rdata
  );

  // expansion, one per bin
  logic [NUM_BINS*EXP_ORDER_SLOTS*CELL_WORD_BITS-1:0] cells;

  for (genvar b = 0; b < NUM_BINS; b++) begin : bin
    localparam int BUDGET = int'(BIN_BUDGET[b*8 +: 8]);
    logic [BUDGET*CELL_WORD_BITS-1:0] bin_cells;

    expansion #(.BIN(b)) expand (
      .clk, .rst_n,
      .start(done),
      .read_bank(table_bank),
      .key_in(keys[b*EXP_ORDER_SLOTS*KEY_BITS +: BUDGET*KEY_BITS]),
      .cells(bin_cells),
      .host_addr(table_addr),
      .host_write(table_write[b]),
      .host_wdata(table_wdata),
      .host_rdata(table_rdata[b*ADDRESS_BITS +: ADDRESS_BITS])
    );

    assign cells[b*EXP_ORDER_SLOTS*CELL_WORD_BITS +: EXP_ORDER_SLOTS*CELL_WORD_BITS] =
      (EXP_ORDER_SLOTS*CELL_WORD_BITS)'(bin_cells);
  end

  logic [5:0] payload_index;
  logic [OUT_LANES*8-1:0] payload;
  logic [OUT_LANES*8-1:0] out_byte;
  logic [5:0] out_index;
  logic out_valid;
  logic regrid;

  packer pack (.cells, .sums, .payload_index, .payload);

  tx_frame frame (
    .clk, .rst_n, .slot, .core_active(rst_n),
    .slot_xing(info[15:4]), .xing_valid(info[3]), .blank_request(status_info[2]),
    .lane_masked(status_info[1]), .crc_error(status_info[0]), .bank(active_bank),
    .payload_index, .payload, .out_byte, .out_index, .out_valid, .regrid
  );

  // register operations
  int errors = 0;
  int frames_checked = 0;
  int reads_checked = 0;
  int op_index = 0;
  logic [95:0] op;

  initial begin
    @(posedge clk);
    forever begin
      op = op_mem[op_index];
      if (op[95:64] == 32'hFFFF_FFFF)
        break;
      while (cycle < int'(op[95:64]))
        @(posedge clk);
      #1;
      reg_req = 1'b1;
      reg_write = op[48];
      reg_addr = op[46:32];
      reg_wdata = op[31:16];
      @(posedge clk);
      #1;
      reg_req = 1'b0;
      while (!reg_ack)
        @(posedge clk);
      if (op[49] && (reg_rdata !== op[15:0] || reg_error !== op[50])) begin
        $display("FAIL: cycle %0d %s 0x%04x read 0x%04x error %0d, expected 0x%04x error %0d",
                 cycle, op[48] ? "write" : "read", op[46:32], reg_rdata, reg_error, op[15:0], op[50]);
        errors++;
      end else if (op[49])
        reads_checked++;
      if (!op[49] && reg_error) begin
        $display("FAIL: cycle %0d access to 0x%04x answered with an error", cycle, op[46:32]);
        errors++;
      end
      op_index++;
    end
  end

  // output frames: header byte 0 of event e leaves at OUT_START
  logic [383:0] frame_shift [OUT_LANES];
  int frame_event;

  // the slot counter never jumps here, so the read sides must never be told of a grid move
  always @(posedge clk)
    if (rst_n && regrid) begin
      if (errors < 10)
        $display("FAIL: regrid high in cycle %0d without a jump", cycle);
      errors++;
    end

  always @(posedge clk) begin
    if (out_valid) begin
      for (int j = 0; j < OUT_LANES; j++)
        frame_shift[j] <= {frame_shift[j][375:0], out_byte[j*8 +: 8]};
      if (out_index == 6'd47) begin
        frame_event = (cycle - OUT_START - 47) / SLOT_CYCLES - FIRST_EVENT_PERIOD;
        if (frame_event >= 0 && frame_event < events) begin
          #1;
          for (int j = 0; j < OUT_LANES; j++) begin
            if (frame_shift[j] !== frame_mem[frame_event*OUT_LANES + j]) begin
              $display("FAIL: event %0d lane %0d\n  got      %096x\n  expected %096x", frame_event, j,
                       frame_shift[j], frame_mem[frame_event*OUT_LANES + j]);
              errors++;
            end
            frames_checked++;
          end
        end
      end
    end
  end

  initial begin
    wait (events > 0);
    wait (cycle == SLOT_CYCLES*(events + FIRST_EVENT_PERIOD) + OUT_START + SLOT_CYCLES + 4);
    if (op_index != int'(meta[1]))
      $display("FAIL: %0d of %0d register operations done", op_index, meta[1]);
    if (frames_checked != events*OUT_LANES)
      $display("FAIL: %0d of %0d frames checked", frames_checked, events*OUT_LANES);
    if (errors == 0 && frames_checked == events*OUT_LANES && op_index == int'(meta[1]))
      $display("PASS: %0d frames, %0d register reads checked", frames_checked, reads_checked);
    else
      $display("FAIL: %0d errors, %0d frames, %0d register reads checked", errors, frames_checked,
               reads_checked);
    $finish;
  end

endmodule
