module event_timing
  import tpg_timing_pkg::*;
#(
  parameter logic [23:0] LANE_PRESENT = '1
) (
  input  logic         clk_core,
  input  logic         rst_por_n,
  input  logic         rst_core_n,
  input  logic         ref_toggle,

  input  logic         resync,
  input  logic         measure,
  input  logic [4:0]   ref_lane,
  input  logic [5:0]   slot_offset,
  input  logic [1:0]   xing_trim,
  input  logic [23:0]  lane_locked,

  output logic         measure_req_left,
  output logic         measure_req_right,
  input  logic         measure_ack_left,
  input  logic         measure_ack_right,
  input  logic [95:0]  arrival_left,
  input  logic [95:0]  arrival_right,

  input  logic [287:0] lane_head_xing,
  input  logic [23:0]  lane_head_valid,

  output logic [5:0]   slot,
  output logic         slot_zero,
  output logic         slot_zero_pulse,
  output logic [31:0]  event_count,
  output logic [11:0]  slot_xing,
  output logic         xing_valid,
  output logic         half,
  output logic [1:0]   xing_phase,
  output logic [3:0]   blank,
  output logic [191:0] arrival,
  output logic         measure_done,
  output logic         resync_done,
  output logic         resync_refused
);

  localparam logic [5:0] LAST_SLOT = 6'(SLOT_CYCLES - 1);

  // x mod 3 from the base-4 digit sum, since 4 mod 3 = 1
  function automatic logic [1:0] mod3(input logic [7:0] value);
    logic [3:0] digits;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:       return 2'd1;
      default:                       return 2'd2;
    endcase
  endfunction

  // slot counter
  logic       jump_armed;
  logic       jump_now;
  logic [5:0] jump_slot;
  logic [1:0] jump_phase;
  logic       jump_half;
  logic [5:0] slot_next;
  logic [1:0] slot_phase;
  logic       seed_pending;
  logic [4:0] seed_lane;
  logic [11:0] xing_following;

  assign slot_zero = slot == '0;
  assign slot_next = slot != LAST_SLOT ? slot + 6'd1 : jump_now ? jump_slot : '0;
  assign xing_following = slot_xing >= 12'(ORBIT - XING_STEP) ?
                          slot_xing - 12'(ORBIT - XING_STEP) : slot_xing + 12'(XING_STEP);

  always_ff @(posedge clk_core)
    if (!rst_por_n) begin
      slot <= '0;
      slot_phase <= '0;
      event_count <= '0;
      slot_zero_pulse <= 1'b0;
      jump_now <= 1'b0;
      half <= 1'b0;
      slot_xing <= '0;
      xing_valid <= 1'b0;
      seed_pending <= 1'b0;
      resync_done <= 1'b0;
    end else begin
      slot <= slot_next;
      resync_done <= 1'b0;

      if (slot == LAST_SLOT)
        slot_phase <= jump_now ? jump_phase : 2'd0;
      else
        slot_phase <= slot_phase == 2'd2 ? 2'd0 : slot_phase + 2'd1;

      // the pulse is dropped before a jump that moves slot zero, the word counters run on
      // by themselves until the pulse of the new grid reloads them
      if (slot_next == LAST_SLOT) begin
        jump_now <= jump_armed;
        slot_zero_pulse <= !(jump_armed && jump_slot != '0);
      end else begin
        slot_zero_pulse <= 1'b0;
      end

      if (slot == LAST_SLOT && jump_now) begin
        jump_now <= 1'b0;
        half <= jump_half;
        xing_valid <= 1'b0;
        seed_pending <= 1'b1;
        resync_done <= 1'b1;
      end else if (slot_next == '0 && xing_valid) begin
        slot_xing <= xing_following;
      end

      if (slot_next == '0)
        event_count <= event_count + 32'd1;

      // seed from the reference lane's cell 0 as it leaves its unpacker
      if (seed_pending && slot == 6'(SCHED_START) && lane_head_valid[seed_lane]) begin
        slot_xing <= lane_head_xing[seed_lane*12 +: 12];
        xing_valid <= 1'b1;
        seed_pending <= 1'b0;
      end
    end

  // blank requests, bit k for the event that started k slot zeros ago
  always_ff @(posedge clk_core)
    if (!rst_por_n || !rst_core_n)
      blank <= '1;
    else if (slot == LAST_SLOT && jump_now)
      blank <= '1;
    else if (slot_next == '0)
      blank <= {blank[2:0], 1'b0};
    else if (slot == 6'(READ_START) && !xing_valid)
      blank[0] <= 1'b1;

  // crossing phase: ref_toggle flips on reference falling edges, 0.75 and 2.25 core cycles
  // after the core edge that meets a reference rising edge, so that edge samples a level
  // unlike both neighbours. Sample n is seen in cycle n+2 of the synchronizer.
  logic ref_synced, ref_older, ref_oldest;

  sync_bit ref_sync (
    .clk    (clk_core),
    .enable (1'b1),
    .d      (ref_toggle),
    .q      (ref_synced)
  );

  always_ff @(posedge clk_core) begin
    ref_older <= ref_synced;
    ref_oldest <= ref_older;
  end

  // edge n-2 meets the reference when the middle sample stands alone; with m = slot mod 3 now
  // that edge is slot phase m+1, and the crossing phase in words is twice that, mod 3
  always_ff @(posedge clk_core)
    if (!rst_por_n)
      xing_phase <= '0;
    else if (ref_older != ref_synced && ref_older != ref_oldest)
      xing_phase <= 2'd2 - slot_phase;

  // measure and resync
  typedef enum logic [1:0] {IDLE, WAIT_ACK, COMPUTE} command_t;
  command_t command;

  logic        for_resync;
  logic [7:0]  wait_count;
  logic        ack_left_synced, ack_right_synced;
  logic        left_done, right_done;
  logic [31:0] present;
  logic [23:0] locked_now;

  sync_bit #(.WIDTH(2)) ack_sync (
    .clk    (clk_core),
    .enable (1'b1),
    .d      ({measure_ack_right, measure_ack_left}),
    .q      ({ack_right_synced, ack_left_synced})
  );

  assign left_done = ack_left_synced == measure_req_left;
  assign right_done = ack_right_synced == measure_req_right;
  assign present = {8'h00, LANE_PRESENT};
  assign locked_now = lane_locked & LANE_PRESENT;

  // rounding to the crossing grid: b = a - trim - ((a - trim - p) mod 3), then
  // z = b - 2 * offset, both mod 96; an odd z moves slot zero one word earlier and sets half.
  // Resync is rare, so the arithmetic takes one step per cycle and the jump is armed
  // ROUND_STEPS cycles later than in one step. A jump armed after slot 46 waits one more
  // event and lands on the same slot phase, because nothing else moves the grid meanwhile.
  localparam logic [2:0] ROUND_STEPS = 3'd5;

  logic [2:0]  round_count;
  logic [7:0]  reference_arrival;
  logic [1:0]  trim_held;
  logic [1:0]  phase_held;
  logic [5:0]  offset_held;
  logic [7:0]  trimmed;
  logic [1:0]  grid_error;
  logic [6:0]  rounded;
  logic [6:0]  zero_word;
  logic [5:0]  zero_distance;
  logic [7:0]  rounded_sum;
  logic [8:0]  zero_sum;

  assign rounded_sum = trimmed - 8'(grid_error);
  assign zero_sum = 9'(rounded) + 9'(EVENT_WORDS) - {{2{offset_held[5]}}, offset_held, 1'b0};

  always_ff @(posedge clk_core) begin
    // step 0: reference lane, and the settings as they stand in that cycle
    reference_arrival <= arrival[seed_lane*8 +: 8];
    if (command != COMPUTE || round_count == '0) begin
      trim_held <= xing_trim;
      phase_held <= xing_phase;
      offset_held <= slot_offset;
    end

    // step 1: a - trim and the grid error
    trimmed <= 8'(reference_arrival[6:0]) + 8'(EVENT_WORDS) - 8'(trim_held);
    grid_error <= mod3(8'(reference_arrival[6:0]) + 8'd9 - 8'(trim_held) - 8'(phase_held));

    // step 2: b
    rounded <= rounded_sum >= 8'(EVENT_WORDS) ? 7'(rounded_sum - 8'(EVENT_WORDS)) : 7'(rounded_sum);

    // step 3: z
    zero_word <= zero_sum >= 9'(2 * EVENT_WORDS) ? 7'(zero_sum - 9'(2 * EVENT_WORDS)) :
                 zero_sum >= 9'(EVENT_WORDS) ? 7'(zero_sum - 9'(EVENT_WORDS)) : 7'(zero_sum);

    // step 4: slots from the jump to the new slot zero
    zero_distance <= zero_word[6:1] == '0 ? '0 : 6'(SLOT_CYCLES) - zero_word[6:1];
  end

  always_ff @(posedge clk_core)
    if (!rst_por_n) begin
      command <= IDLE;
      for_resync <= 1'b0;
      wait_count <= '0;
      measure_req_left <= 1'b0;
      measure_req_right <= 1'b0;
      arrival <= '0;
      measure_done <= 1'b0;
      resync_refused <= 1'b0;
      jump_armed <= 1'b0;
      jump_slot <= '0;
      jump_phase <= '0;
      jump_half <= 1'b0;
      seed_lane <= '0;
      round_count <= '0;
    end else begin
      measure_done <= 1'b0;
      resync_refused <= 1'b0;
      if (slot_next == LAST_SLOT)
        jump_armed <= 1'b0;

      if (resync && command != IDLE)
        resync_refused <= 1'b1;

      case (command)
        IDLE:
          if (resync) begin
            if (jump_armed || jump_now || !present[ref_lane] || !locked_now[ref_lane]) begin
              resync_refused <= 1'b1;
            end else begin
              command <= WAIT_ACK;
              for_resync <= 1'b1;
              seed_lane <= ref_lane;
              measure_req_left <= measure_req_left ^ left_done;
              measure_req_right <= measure_req_right ^ right_done;
              wait_count <= '0;
            end
          end else if (measure) begin
            command <= WAIT_ACK;
            for_resync <= 1'b0;
            measure_req_left <= measure_req_left ^ left_done;
            measure_req_right <= measure_req_right ^ right_done;
            wait_count <= '0;
          end

        // a side that does not answer in time, such as a word domain in reset, reads as invalid.
        // Its request stays pending, and the next command waits on it instead of toggling the
        // level back, which the side would read as no request and the core as answered
        WAIT_ACK: begin
          wait_count <= wait_count + 8'd1;
          if ((left_done && right_done) || wait_count == '1) begin
            arrival <= {right_done ? arrival_right : 96'd0, left_done ? arrival_left : 96'd0};
            if (for_resync) begin
              command <= COMPUTE;
              round_count <= '0;
            end else begin
              command <= IDLE;
              measure_done <= 1'b1;
            end
          end
        end

        COMPUTE: begin
          round_count <= round_count + 3'd1;
          if (round_count == ROUND_STEPS) begin
            command <= IDLE;
            if (!reference_arrival[7]) begin
              resync_refused <= 1'b1;
            end else begin
              jump_armed <= 1'b1;
              jump_half <= zero_word[0];
              jump_slot <= zero_distance;
              jump_phase <= mod3(8'(zero_distance));
            end
          end
        end

        default:
          command <= IDLE;
      endcase
    end

endmodule
