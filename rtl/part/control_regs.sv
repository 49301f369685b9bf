module control_regs
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // register bus
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [14:0]                    reg_addr,
  input  logic [15:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic                           reg_error,
  output logic [15:0]                    reg_rdata,

  // event timing
  output logic                           resync_request,
  output logic                           measure_request,
  output logic [4:0]                     ref_lane,
  output logic [5:0]                     slot_offset,
  output logic [1:0]                     xing_trim,
  output logic [3:0]                     good_frames,
  input  logic                           resync_done,
  input  logic                           resync_refused,
  input  logic                           measure_done,
  input  logic                           xing_valid,
  input  logic                           half,
  input  logic [1:0]                     xing_phase,
  input  logic [XING_BITS-1:0]           slot_xing,
  input  logic [31:0]                    event_count,
  input  logic [NUM_LANES*7-1:0]         arrival_word,
  input  logic [NUM_LANES-1:0]           arrival_valid,

  // lanes, events as one-cycle pulses
  output logic [NUM_LANES-1:0]           lane_enable,
  output logic [NUM_LANES-1:0]           lane_reset,
  input  logic [NUM_LANES-1:0]           lane_locked,
  input  logic [NUM_LANES-1:0]           crc_error_event,
  input  logic [NUM_LANES-1:0]           lock_loss_event,
  input  logic [NUM_LANES-1:0]           window_error_event,
  input  logic [NUM_LANES-1:0]           masked_event,

  // expansion tables
  input  logic                           expansion_start,
  output logic                           active_bank,
  output logic                           table_bank,
  output logic [6:0]                     table_addr,
  output logic [NUM_BINS-1:0]            table_write,
  output logic [ADDRESS_BITS-1:0]        table_wdata,
  input  logic [NUM_BINS*ADDRESS_BITS-1:0] table_rdata
);

  localparam int COUNTER_KINDS = 4;
  localparam logic [15:0] ID_VALUE = {VARIANT == 0 ? 4'hA : 4'hB, 12'h001};

  // request, registered
  logic        request;
  logic        request_write;
  logic [14:0] request_addr;
  logic [15:0] request_data;

  always_ff @(posedge clk)
    if (!rst_n)
      request <= 1'b0;
    else
      request <= reg_req;

  always_ff @(posedge clk)
    if (reg_req) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_data <= reg_wdata;
    end

  // decode
  logic       hit_table;
  logic       hit_counter;
  logic       hit_arrival;
  logic       hit_plain;
  logic [4:0] addr_lane;
  logic [4:0] addr_bin;

  assign addr_lane = request_addr[4:0];
  assign addr_bin = request_addr[11:7];
  assign hit_table = request_addr[14:12] == 3'd1 && 32'(addr_bin) < NUM_BINS;
  assign hit_counter = request_addr[14:8] == '0 && request_addr[7:5] >= 3'd2 && request_addr[7:5] <= 3'd5
                       && 32'(addr_lane) < NUM_LANES;
  assign hit_arrival = request_addr[14:5] == 10'd1 && 32'(addr_lane) < NUM_LANES;

  always_comb
    case (request_addr)
      15'h0000, 15'h0001, 15'h0002, 15'h0003, 15'h0004, 15'h0005, 15'h0006, 15'h0007,
      15'h0008, 15'h0009, 15'h000A, 15'h000B, 15'h000C, 15'h000D, 15'h000E,
      15'h0010, 15'h0011, 15'h0012, 15'h0013: hit_plain = 1'b1;
      default: hit_plain = 1'b0;
    endcase

  logic write_now;
  assign write_now = request && request_write;

  // host settings
  always_ff @(posedge clk)
    if (!rst_n) begin
      ref_lane <= '0;
      slot_offset <= '0;
      xing_trim <= '0;
      good_frames <= 4'(GOOD_FRAMES_DEFAULT);
      lane_enable <= LANE_PRESENT;
      lane_reset <= '0;
    end else if (write_now)
      case (request_addr)
        15'h0003: ref_lane <= request_data[4:0];
        15'h0004: slot_offset <= request_data[5:0];
        15'h0005: xing_trim <= request_data[1:0];
        15'h0006: good_frames <= request_data[3:0] == '0 ? 4'd1 : request_data[3:0];
        15'h0008: lane_enable[15:0] <= request_data;
        15'h0009: lane_enable[23:16] <= request_data[7:0];
        15'h000A: lane_reset[15:0] <= request_data;
        15'h000B: lane_reset[23:16] <= request_data[7:0];
        default: ;
      endcase

  // commands
  logic command;
  assign command = write_now && request_addr == 15'h0001;

  always_ff @(posedge clk)
    if (!rst_n) begin
      resync_request <= 1'b0;
      measure_request <= 1'b0;
    end else begin
      resync_request <= command && request_data[0];
      measure_request <= command && request_data[1];
    end

  // bank swap at the first expansion read of an event
  logic swap_pending;
  logic swap_refused;
  logic swap_now;
  logic [31:0] swap_event;

  logic swap_command;

  assign swap_now = swap_pending && expansion_start;
  assign swap_command = command && request_data[2];
  assign table_bank = active_bank ^ swap_now;

  always_ff @(posedge clk)
    if (!rst_n) begin
      swap_pending <= 1'b0;
      active_bank <= 1'b0;
      swap_event <= '0;
    end else begin
      swap_pending <= (swap_pending && !swap_now) || swap_command;
      if (swap_now) begin
        active_bank <= !active_bank;
        swap_event <= event_count - 32'(SORT_DONE / SLOT_CYCLES);
      end
    end

  // sticky status bits, a set wins over the clear
  logic clear_status;
  logic resync_done_flag;
  logic resync_refused_flag;
  logic measure_done_flag;

  assign clear_status = write_now && request_addr == 15'h0002;

  always_ff @(posedge clk)
    if (!rst_n) begin
      resync_done_flag <= 1'b0;
      resync_refused_flag <= 1'b0;
      swap_refused <= 1'b0;
      measure_done_flag <= 1'b0;
    end else begin
      resync_done_flag <= resync_done || (resync_done_flag && !(clear_status && request_data[0]));
      resync_refused_flag <= resync_refused || (resync_refused_flag && !(clear_status && request_data[1]));
      swap_refused <= (swap_command && swap_pending && !swap_now)
                      || (swap_refused && !(clear_status && request_data[3]));
      measure_done_flag <= measure_done || (measure_done_flag && !(clear_status && request_data[5]));
    end

  logic [15:0] status_value;
  assign status_value = {6'd0, xing_phase, half, active_bank, measure_done_flag, xing_valid,
                         swap_refused, swap_pending, resync_refused_flag, resync_done_flag};

  // expansion tables, inactive bank
  assign table_addr = request_addr[6:0];
  assign table_wdata = request_data[ADDRESS_BITS-1:0];
  always_comb
    for (int b = 0; b < NUM_BINS; b++)
      table_write[b] = write_now && hit_table && 32'(addr_bin) == b;

  // counters in one memory, address {kind, lane}; a sweep clears them after power-on and on command
  // one pending count per {kind, lane} address, lanes 24 to 31 unused
  localparam int COUNTERS = COUNTER_KINDS * 32;

  logic [COUNTERS-1:0][2:0] pending;
  logic [COUNTERS-1:0] event_pulse;

  assign event_pulse = {(32 - NUM_LANES)'(0), masked_event, (32 - NUM_LANES)'(0), window_error_event,
                        (32 - NUM_LANES)'(0), lock_loss_event, (32 - NUM_LANES)'(0), crc_error_event};

  logic       sweeping;
  logic [6:0] sweep_addr;
  logic       clear_command;

  assign clear_command = command && request_data[3];

  always_ff @(posedge clk)
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (clear_command) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 7'd1;
      sweeping <= sweep_addr != 7'd127;
    end

  logic       host_counter_read;
  logic [1:0] scan_kind;
  logic [4:0] scan_lane;
  logic       scan_issue;
  logic [6:0] scan_index;
  logic [2:0] scan_amount;
  logic       update_valid;
  logic [6:0] update_addr;
  logic [2:0] update_amount;
  logic [15:0] counter_rdata;
  logic [15:0] counter_wdata;
  logic [15:0] counter_sum;

  assign host_counter_read = request && !request_write && hit_counter;
  assign scan_index = {scan_kind, scan_lane};
  assign scan_amount = pending[scan_index];
  assign scan_issue = !sweeping && !host_counter_read && scan_amount != 3'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      scan_kind <= '0;
      scan_lane <= '0;
    end else if (!host_counter_read) begin
      if (32'(scan_lane) == NUM_LANES - 1) begin
        scan_lane <= '0;
        scan_kind <= scan_kind + 2'd1;
      end else
        scan_lane <= scan_lane + 5'd1;
    end

  // pending increments per counter, saturating at 7. A counter reports at most once an event
  // (48 core cycles) and is drained at most 96 core cycles after the sweep ends (128 + 96 after a
  // clear command), one more for each host counter read in between, so it holds at most 5 reports
  logic [COUNTERS-1:0][2:0] pending_next;

  always @*
    for (int i = 0; i < COUNTERS; i++) begin
      logic [2:0] count;
      count = pending[i];
      if (scan_issue && 32'(scan_index) == i)
        count = 3'd0;
      if (event_pulse[i] && count != 3'd7)
        count = count + 3'd1;
      pending_next[i] = count;
    end

  always_ff @(posedge clk)
    if (!rst_n || clear_command)
      pending <= '0;
    else
      pending <= pending_next;

  always_ff @(posedge clk)
    if (!rst_n || clear_command)
      update_valid <= 1'b0;
    else
      update_valid <= scan_issue;

  always_ff @(posedge clk) begin
    update_addr <= {scan_kind, scan_lane};
    update_amount <= scan_amount;
  end

  assign counter_sum = counter_rdata + 16'(update_amount);
  assign counter_wdata = sweeping ? 16'd0 : (counter_sum < counter_rdata ? 16'hFFFF : counter_sum);

  // a host read can meet the write of the same counter, so the memory keeps its bypass
  mem_tdp_1clk #(
    .WIDTH(16),
    .DEPTH(128),
    .COLLISION(1)
  ) counter_memory (
    .clk,
    .a_write(sweeping || update_valid),
    .a_addr(sweeping ? sweep_addr : update_addr),
    .a_wdata(counter_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_rdata(),
    /* verilator lint_on PINCONNECTEMPTY */
    .b_addr(host_counter_read ? {request_addr[6:5] - 2'd2, addr_lane} : {scan_kind, scan_lane}),
    .b_rdata(counter_rdata)
  );

  // read data, one cycle after the request stage
  logic        answer;
  logic        answer_write;
  logic [14:0] answer_addr;
  logic        answer_hit;
  logic        answer_table;
  logic        answer_counter;
  logic        answer_arrival;
  logic        answer_sweeping;
  logic [15:0] event_high;
  logic [15:0] swap_high;

  always_ff @(posedge clk)
    if (!rst_n)
      answer <= 1'b0;
    else
      answer <= request;

  always_ff @(posedge clk) begin
    answer_write <= request_write;
    answer_addr <= request_addr;
    answer_hit <= hit_plain || hit_table || hit_counter || hit_arrival;
    answer_table <= hit_table;
    answer_counter <= hit_counter;
    answer_arrival <= hit_arrival;
    answer_sweeping <= sweeping;
  end

  logic [15:0] read_value;

  always @* begin
    read_value = '0;
    if (answer_counter)
      read_value = answer_sweeping ? 16'd0 : counter_rdata;
    else if (answer_arrival)
      read_value = {arrival_valid[answer_addr[4:0]], 8'd0,
                    arrival_word[int'(answer_addr[4:0])*7 +: 7]};
    else
      case (answer_addr)
        15'h0000: read_value = ID_VALUE;
        15'h0002: read_value = status_value;
        15'h0003: read_value = 16'(ref_lane);
        15'h0004: read_value = 16'(slot_offset);
        15'h0005: read_value = 16'(xing_trim);
        15'h0006: read_value = 16'(good_frames);
        15'h0007: read_value = 16'(LAYOUT_SUMS);
        15'h0008: read_value = lane_enable[15:0];
        15'h0009: read_value = 16'(lane_enable[23:16]);
        15'h000A: read_value = lane_reset[15:0];
        15'h000B: read_value = 16'(lane_reset[23:16]);
        15'h000C: read_value = lane_locked[15:0];
        15'h000D: read_value = 16'(lane_locked[23:16]);
        15'h000E: read_value = 16'(slot_xing);
        15'h0010: read_value = event_count[15:0];
        15'h0011: read_value = event_high;
        15'h0012: read_value = swap_event[15:0];
        15'h0013: read_value = swap_high;
        default: ;
      endcase
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      event_high <= '0;
      swap_high <= '0;
    end else if (answer && !answer_write) begin
      if (answer_addr == 15'h0010)
        event_high <= event_count[31:16];
      if (answer_addr == 15'h0012)
        swap_high <= swap_event[31:16];
    end

  // reply stage, where the table words arrive from the flops in the expansion units
  logic        reply;
  logic        reply_error;
  logic        reply_table;
  logic [4:0]  reply_bin;
  logic [15:0] reply_value;

  always_ff @(posedge clk)
    if (!rst_n) begin
      reply <= 1'b0;
      reply_error <= 1'b0;
      reply_table <= 1'b0;
      reply_value <= '0;
    end else begin
      reply <= answer;
      reply_error <= answer && !answer_hit;
      reply_table <= answer && !answer_write && answer_table;
      reply_value <= (answer && !answer_write && answer_hit && !answer_table) ? read_value : 16'd0;
    end

  always_ff @(posedge clk)
    reply_bin <= answer_addr[11:7];

  always_ff @(posedge clk)
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reply;
      reg_error <= reply_error;
      reg_rdata <= reply_table ? 16'(table_rdata[int'(reply_bin)*ADDRESS_BITS +: ADDRESS_BITS]) : reply_value;
    end

endmodule
