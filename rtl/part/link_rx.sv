module link_rx
  import tpg_timing_pkg::*;
(
  input  logic        clk_word,
  input  logic        rst_n,
  input  logic [3:0]  rx_word,
  output logic [6:0]  delay_tap,
  input  logic [6:0]  word_count,
  input  logic        count_valid,
  input  logic [3:0]  good_frames,

  output logic        buf_we,
  output logic [5:0]  buf_addr,
  output logic [20:0] buf_wdata,

  output logic        locked,
  output logic [6:0]  arrival,
  output logic        arrival_valid,

  output logic        crc_error,
  output logic        lock_loss,
  output logic        window_error,
  output logic        sequence_error
);

  localparam int SETTLE_PIPE = 10;
  localparam int SCAN_WORDS = 4 * EVENT_WORDS;
  localparam int HUNT_WORDS = 8 * EVENT_WORDS;
  localparam int LAST_WORD = EVENT_WORDS - 1;
  localparam int SWEEP_START = 20;
  localparam int WINDOW_FIRST = EVENT_WORDS - 2 * WINDOW_EARLY;
  localparam int WINDOW_LAST = 2 * WINDOW_LATE;

  typedef enum logic [2:0] {
    SCAN_SETTLE,
    SCAN_SEARCH,
    SCAN_NEXT,
    SCAN_CENTER,
    HUNT,
    PROBATION,
    LOCKED
  } state_t;

  state_t state;

  // hold a level through reset; the case form also clears an unknown power-up value in
  // four-state simulation, where a plain hold would keep it
  function automatic logic hold(input logic level);
    case (level)
      1'b1:    return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // input words with their word counts. The frame logic works on the marker and data
  // registers below, 2 words behind the input, and the counts follow it through count4
  logic [3:0] raw0, raw1, raw2;
  logic [6:0] count0, count1, count2, count3, count4;
  logic       counted0, counted1, counted2, counted3, counted4;

  always_ff @(posedge clk_word) begin
    raw0 <= rx_word;
    raw1 <= raw0;
    raw2 <= raw1;
    count0 <= word_count;
    count1 <= count0;
    count2 <= count1;
    count3 <= count2;
    count4 <= count3;
    counted0 <= count_valid;
    counted1 <= counted0;
    counted2 <= counted1;
    counted3 <= counted2;
    counted4 <= counted3;
  end

  // marker search at the four bit positions, one word ahead of the frame logic
  logic [10:0] recent_bits;
  logic [3:0]  marker_ahead;
  logic [3:0]  marker_early;

  assign recent_bits = {raw2, raw1, raw0[3:1]};

  for (genvar s = 0; s < 4; s++) begin : search
    assign marker_ahead[s] = recent_bits[10-s -: 8] == MARKER;
  end

  always_ff @(posedge clk_word)
    marker_early <= marker_ahead;

  // bit slip. The slip follows the marker offset while not tracking, which only matters once
  // a marker is found, so the data select does not wait for the search decision
  logic       tracking;
  logic [1:0] slip, slip_next;
  logic       marker_any;
  logic [1:0] marker_offset;
  logic       marker_here;
  logic [3:0] aligned, aligned1, aligned2;
  logic [3:0] aligned_ahead;

  assign slip_next = tracking ? slip : marker_offset;

  always_ff @(posedge clk_word) begin
    slip <= slip_next;
    marker_any <= |marker_early;
    casez (marker_early)
      4'b???1: marker_offset <= 2'd0;
      4'b??10: marker_offset <= 2'd1;
      4'b?100: marker_offset <= 2'd2;
      default: marker_offset <= 2'd3;
    endcase
    marker_here <= marker_early[slip_next];
    aligned <= 4'({raw2, raw1} >> (4 - slip_next));
    aligned_ahead <= 4'({raw1, raw0} >> (4 - slip_next));
    aligned1 <= aligned;
    aligned2 <= aligned1;
  end

  // frame tracking
  logic [6:0] frame_word;
  logic [9:0] timer;
  logic       scan_timeout;
  logic       hunt_timeout;
  logic       settled;
  logic       searching;
  logic       found;
  logic       head;
  logic       head_ok;
  logic       frame_start;
  logic       frame_end;
  logic       at_head;
  logic       at_end;
  logic       in_crc;
  logic       in_xing;

  // frame phase of the last frame with a good crc. While it is known, a marker is accepted
  // only in the three words around the expected head, where data cannot imitate it because
  // the marker pattern overlaps no shifted copy of itself
  logic       phase_known;
  logic [6:0] phase_word;
  logic       near_head;
  logic       window_over;
  logic       armed;
  logic       window_open;

  // without a known phase, the search resumes after a failed candidate in the word that follows
  // the candidate's own word, so it moves through the frame in one direction. The word before
  // and the candidate's word are closed for that one frame, and neither can hold the true marker
  // because a marker pattern in the data is at least 8 bits from it
  logic       skip_following;
  logic       skip_marker;

  // words searched since the attempt started. Without a phase the time-out waits until the
  // search has passed every word of the frame and reached the first one again, so false
  // candidates cannot use it up before the true marker is reached, and the true marker's own
  // frame has ended by then
  logic       search_state;
  logic [6:0] searched;
  logic       covered;
  logic       search_done;

  assign search_state = state == SCAN_SEARCH || (state == HUNT && settled);
  assign searching = !tracking && search_state;
  assign window_open = phase_known ? armed && near_head : !(skip_following || skip_marker);
  assign found = searching && marker_any && window_open;
  assign head = tracking && at_head;
  assign head_ok = head && marker_here;
  assign frame_start = found || head_ok;
  assign frame_end = tracking && at_end;

  // frame word decode, one word ahead
  always_ff @(posedge clk_word)
    if (!rst_n) begin
      at_head <= 1'b0;
      at_end <= 1'b0;
      in_crc <= 1'b0;
      in_xing <= 1'b0;
    end else if (found) begin
      at_head <= 1'b0;
      at_end <= 1'b0;
      in_crc <= 1'b1;
      in_xing <= 1'b1;
    end else if (tracking) begin
      at_head <= frame_word == 7'd0;
      at_end <= frame_word == 7'(LAST_WORD - 1);
      in_crc <= frame_word != 7'd0 && frame_word != 7'(LAST_WORD);
      in_xing <= frame_word >= 7'd1 && frame_word <= 7'd3;
    end

  // crc over the crossing number through the crc field, a good frame leaves zero. crc_good
  // takes the last two words in frame word 94 and is read only at the frame end
  logic [15:0] crc, crc_next, crc_final;
  logic        crc_good;

  crc16 #(.BITS(4)) crc_step (
    .crc_in  (crc),
    .data    (aligned),
    .crc_out (crc_next)
  );

  crc16 #(.BITS(8)) crc_last (
    .crc_in  (crc),
    .data    ({aligned, aligned_ahead}),
    .crc_out (crc_final)
  );

  always_ff @(posedge clk_word)
    crc_good <= crc_final == 16'h0000;

  always_ff @(posedge clk_word)
    if (frame_start)
      crc <= 16'hFFFF;
    else if (tracking && in_crc)
      crc <= crc_next;

  // crossing number, frame words 2 to 4
  logic [11:0] xing;

  always_ff @(posedge clk_word)
    if (tracking && in_xing)
      xing <= {xing[7:0], aligned};

  // cell assembly: end_offset is the position of the next cell's last bit relative to the
  // first bit of the current word, 18 at frame word 2 for the cell ending at frame bit 26
  logic [11:0] cell_bits;
  logic [4:0]  end_offset;
  logic [5:0]  cell_index;
  logic        cell_done;
  logic [3:0]  cell_shift;
  logic [6:0]  cell_energy;
  logic [6:0]  last_energy;

  assign cell_bits = {aligned2, aligned1, aligned};
  assign cell_done = tracking && end_offset <= 5'd3 && cell_index != 6'(CELLS);
  assign cell_shift = 4'd3 - {2'b00, end_offset[1:0]};
  assign cell_energy = cell_bits[cell_shift +: 7];

  always_ff @(posedge clk_word)
    if (frame_start) begin
      end_offset <= 5'd18;
      cell_index <= '0;
    end else if (cell_done) begin
      end_offset <= end_offset + 5'd3;
      cell_index <= cell_index + 6'd1;
      if (cell_index == 6'(CELLS - 1))
        last_energy <= cell_energy;
    end else if (tracking && cell_index != 6'(CELLS)) begin
      end_offset <= end_offset - 5'd4;
    end

  // delivery decision at the frame head
  logic in_window;
  logic frame_write;
  logic frame_valid;

  always_ff @(posedge clk_word)
    in_window <= count3 >= 7'(WINDOW_FIRST) || count3 <= 7'(WINDOW_LAST);

  always_ff @(posedge clk_word)
    if (frame_start) begin
      frame_write <= head_ok && state == LOCKED;
      frame_valid <= head_ok && state == LOCKED && counted4 && in_window;
    end

  // crossing sequence. The frame end only picks the reference, and the expected number
  // follows a word later, long before the next frame needs it
  logic [11:0] xing_reference;
  logic [11:0] xing_expected;
  logic [11:0] xing_picked;
  logic        sequence_good;

  assign xing_picked = crc_good ? xing : xing_expected;

  always_ff @(posedge clk_word) begin
    if (xing_reference >= 12'(ORBIT - XING_STEP))
      xing_expected <= xing_reference - 12'(ORBIT - XING_STEP);
    else
      xing_expected <= xing_reference + 12'(XING_STEP);
    sequence_good <= xing == xing_expected;
  end

  // phase window, armed only by a word outside it so that a search sees a whole window
  always_ff @(posedge clk_word) begin
    if (frame_end && crc_good)
      phase_word <= '0;
    else
      phase_word <= phase_word == 7'(LAST_WORD) ? 7'd0 : phase_word + 7'd1;
    near_head <= (frame_end && crc_good) || phase_word == 7'(LAST_WORD) || phase_word <= 7'd1;
    window_over <= phase_word == 7'd2 && !(frame_end && crc_good);
    armed <= search_state && (armed || !near_head);
    skip_following <= frame_end && !crc_good;
    skip_marker <= skip_following;
  end

  // search coverage
  assign covered = searched == 7'(EVENT_WORDS + 1);

  always_ff @(posedge clk_word) begin
    if (!search_state)
      searched <= '0;
    else if (searching && window_open && !covered)
      searched <= searched + 7'd1;
    search_done <= phase_known || covered;
  end

  // replica of the shell's tap adapter: 2 words per tap and one more at a change of direction.
  // Data at the requested tap reaches the frame logic some words after the replica arrives, and
  // no frame is judged before that
  logic [6:0] shell_tap;
  logic       shell_half;
  logic       shell_down;
  logic [3:0] pipe_left;

  always_ff @(posedge clk_word)
    if (!rst_n) begin
      // a lane reset leaves the shell delay where it was, so assume the farthest tap
      shell_tap <= 7'd127;
      shell_half <= 1'b0;
      shell_down <= 1'b1;
      pipe_left <= 4'(SETTLE_PIPE);
    end else if (shell_tap != delay_tap) begin
      pipe_left <= 4'(SETTLE_PIPE);
      if ((delay_tap < shell_tap) != shell_down) begin
        shell_down <= delay_tap < shell_tap;
        shell_half <= 1'b0;
      end else if (shell_half) begin
        shell_tap <= shell_down ? shell_tap - 7'd1 : shell_tap + 7'd1;
        shell_half <= 1'b0;
      end else begin
        shell_half <= 1'b1;
      end
    end else if (pipe_left != '0) begin
      pipe_left <= pipe_left - 4'd1;
    end

  // lock state. The scan acquires the frame phase in steps of 8 taps, then judges every eighth
  // tap from just below the acquired one inside the phase window. A run of good taps ends at a
  // bad tap or where the marker moves by a bit, which is a closure crossed between two taps.
  // Each edge of the longest run is then moved outwards by 4 and 2 taps where those taps are
  // good, the upper one up to tap 126 when the run reaches the top of the sweep
  typedef enum logic [1:0] {ACQUIRE, SWEEP, EDGE_HIGH, EDGE_LOW} pass_t;

  pass_t       pass;
  logic [6:0]  free_word;
  logic [8:0]  found_place;
  logic [8:0]  run_place;
  logic [8:0]  best_place;
  logic [6:0]  run_low;
  logic        run_valid;
  logic [6:0]  best_low;
  logic [6:0]  best_high;
  logic        best_valid;
  logic [4:0]  best_width;
  logic [4:0]  width_here;
  logic        longer_here;
  logic        edge_fine;
  logic [6:0]  centre;
  logic        verdict_good;
  logic        verdict_bad;
  logic        same_run;
  logic        same_best;
  logic [3:0]  good_count;
  logic        missed;
  logic        enough_good;
  logic        single_good;
  logic [6:0]  head_arrival;
  logic        head_counted;

  // good_count settles at a frame end and is judged at the next one. The run widths are
  // compared long before the next verdict
  always_ff @(posedge clk_word) begin
    single_good <= good_frames <= 4'd1;
    enough_good <= good_count + 4'd1 >= good_frames;
    free_word <= !rst_n || free_word == 7'(LAST_WORD) ? 7'd0 : free_word + 7'd1;
    if (found)
      found_place <= {free_word, marker_offset};
    best_width <= best_high[6:2] - best_low[6:2];
    width_here <= delay_tap[6:2] - run_low[6:2];
    longer_here <= !best_valid || width_here >= best_width;
    same_run <= found_place == run_place;
    same_best <= found_place == best_place;
  end
  assign locked = state == LOCKED;
  assign centre = 7'((8'(best_low) + 8'(best_high)) >> 1);

  // without a phase a tap is bad after 4 frames with no good one, with a phase as soon as the
  // frame in the window fails or the window passes without a marker
  assign verdict_good = frame_end && crc_good;
  assign verdict_bad = scan_timeout ||
                       (phase_known && ((frame_end && !crc_good) || (armed && window_over && !tracking)));

  always_ff @(posedge clk_word)
    if (frame_start) begin
      head_arrival <= count4;
      head_counted <= counted4;
    end

  always_ff @(posedge clk_word)
    if (!rst_n) begin
      state <= SCAN_SETTLE;
      pass <= ACQUIRE;
      phase_known <= 1'b0;
      timer <= '0;
      {settled, hunt_timeout, scan_timeout} <= '0;
      delay_tap <= '0;
      tracking <= 1'b0;
      frame_word <= '0;
      good_count <= '0;
      missed <= 1'b0;
      arrival <= '0;
      arrival_valid <= 1'b0;
      run_valid <= 1'b0;
      best_valid <= 1'b0;
      xing_reference <= 12'(ORBIT - XING_STEP);
      crc_error <= hold(crc_error);
      lock_loss <= hold(lock_loss);
      window_error <= hold(window_error);
      sequence_error <= hold(sequence_error);
    end else begin
      // timer compares one word ahead, cleared with every load below
      if (timer != '1)
        timer <= timer + 10'd1;
      scan_timeout <= timer >= 10'(SCAN_WORDS - 2) && search_done;
      hunt_timeout <= timer >= 10'(HUNT_WORDS - 2) && search_done;

      // cleared again below with every tap change
      settled <= shell_tap == delay_tap && pipe_left <= 4'd1;

      if (found) begin
        tracking <= 1'b1;
        frame_word <= 7'd2;
      end else if (tracking) begin
        frame_word <= frame_word == 7'(LAST_WORD) ? 7'd0 : frame_word + 7'd1;
      end

      case (state)
        SCAN_SETTLE: begin
          timer <= '0;
          {hunt_timeout, scan_timeout} <= '0;
          if (settled)
            state <= SCAN_SEARCH;
        end

        SCAN_SEARCH:
          if (verdict_good || verdict_bad) begin
            state <= SCAN_NEXT;
            tracking <= 1'b0;
            case (pass)
              ACQUIRE:
                phase_known <= verdict_good;

              SWEEP:
                if (verdict_good && run_valid && same_run) begin
                  if (longer_here) begin
                    best_low <= run_low;
                    best_high <= delay_tap;
                    best_place <= run_place;
                    best_valid <= 1'b1;
                  end
                end else if (verdict_good) begin
                  run_low <= delay_tap;
                  run_place <= found_place;
                  run_valid <= 1'b1;
                  if (!best_valid) begin
                    best_low <= delay_tap;
                    best_high <= delay_tap;
                    best_place <= found_place;
                    best_valid <= 1'b1;
                  end
                end else begin
                  run_valid <= 1'b0;
                end

              EDGE_HIGH:
                if (verdict_good && same_best)
                  best_high <= delay_tap;

              default:
                if (verdict_good && same_best)
                  best_low <= delay_tap;
            endcase
          end else if (frame_end) begin
            tracking <= 1'b0;
          end

        // next tap, one decision per word; the upper edge is tried first because the sweep
        // ends at the top of the range
        SCAN_NEXT: begin
          state <= SCAN_SETTLE;
          settled <= 1'b0;
          case (pass)
            ACQUIRE:
              if (phase_known) begin
                pass <= SWEEP;
                run_valid <= 1'b0;
                best_valid <= 1'b0;
                delay_tap <= delay_tap[6:4] == '0 ? 7'd0 : {delay_tap[6:3] - 4'd2, 3'b000};
              end else if (&delay_tap[6:3]) begin
                delay_tap <= '0;
              end else begin
                delay_tap <= {delay_tap[6:3] + 4'd1, delay_tap[2:0]};
              end

            SWEEP:
              if (!(&delay_tap[6:3])) begin
                delay_tap <= {delay_tap[6:3] + 4'd1, delay_tap[2:0]};
              end else if (!best_valid) begin
                pass <= ACQUIRE;
                phase_known <= 1'b0;
                delay_tap <= '0;
              end else begin
                // sweep taps are multiples of 8, so the upper edge steps stay within tap 126
                pass <= EDGE_HIGH;
                edge_fine <= 1'b0;
                delay_tap <= {best_high[6:2] + 5'd1, 2'b00};
              end

            EDGE_HIGH:
              if (!edge_fine) begin
                edge_fine <= 1'b1;
                delay_tap <= {best_high[6:1] + 6'd1, 1'b0};
              end else if (best_low != '0) begin
                pass <= EDGE_LOW;
                edge_fine <= 1'b0;
                delay_tap <= {best_low[6:2] - 5'd1, 2'b00};
              end else begin
                state <= SCAN_CENTER;
              end

            default:
              if (!edge_fine) begin
                edge_fine <= 1'b1;
                delay_tap <= {best_low[6:1] - 6'd1, 1'b0};
              end else begin
                state <= SCAN_CENTER;
              end
          endcase
        end

        SCAN_CENTER: begin
          state <= HUNT;
          missed <= 1'b0;
          timer <= '0;
          {hunt_timeout, scan_timeout} <= '0;
          settled <= 1'b0;
          delay_tap <= centre;
        end

        HUNT:
          if (!settled) begin
            timer <= '0;
            hunt_timeout <= 1'b0;
          end else if (frame_end && crc_good) begin
            if (single_good)
              state <= LOCKED;
            else
              state <= PROBATION;
            good_count <= 4'd1;
            xing_reference <= xing_picked;
            arrival <= head_arrival;
            arrival_valid <= head_counted;
          end else if (hunt_timeout) begin
            state <= SCAN_SETTLE;
            pass <= ACQUIRE;
            phase_known <= 1'b0;
            timer <= '0;
            {hunt_timeout, scan_timeout} <= '0;
            delay_tap <= '0;
            settled <= 1'b0;
            tracking <= 1'b0;
          end else if (frame_end) begin
            tracking <= 1'b0;
          end

        // the second failed frame since the scan or the last lock scans again, because a tap
        // that passes only some frames would otherwise hold the lane here without limit
        PROBATION:
          if (head && !head_ok) begin
            state <= HUNT;
            phase_known <= 1'b0;
            timer <= '0;
            {hunt_timeout, scan_timeout} <= '0;
            tracking <= 1'b0;
            arrival_valid <= 1'b0;
            lock_loss <= !lock_loss;
            missed <= 1'b1;
            if (missed) begin
              state <= SCAN_SETTLE;
              pass <= ACQUIRE;
              delay_tap <= '0;
              settled <= 1'b0;
            end
          end else if (head_ok) begin
            arrival <= count4;
            arrival_valid <= counted4;
          end else if (frame_end) begin
            xing_reference <= xing_picked;
            if (crc_good && sequence_good) begin
              if (good_count != 4'd15)
                good_count <= good_count + 4'd1;
              if (enough_good)
                state <= LOCKED;
            end else begin
              good_count <= '0;
              missed <= 1'b1;
              if (missed) begin
                state <= SCAN_SETTLE;
                pass <= ACQUIRE;
                phase_known <= 1'b0;
                timer <= '0;
                {hunt_timeout, scan_timeout} <= '0;
                delay_tap <= '0;
                settled <= 1'b0;
                tracking <= 1'b0;
                arrival_valid <= 1'b0;
              end
            end
          end

        LOCKED: begin
          missed <= 1'b0;
          if (head && !head_ok) begin
            state <= HUNT;
            phase_known <= 1'b0;
            timer <= '0;
            {hunt_timeout, scan_timeout} <= '0;
            tracking <= 1'b0;
            arrival_valid <= 1'b0;
            lock_loss <= !lock_loss;
          end else if (head_ok) begin
            arrival <= count4;
            arrival_valid <= counted4;
            if (counted4 && !in_window)
              window_error <= !window_error;
          end else if (frame_end) begin
            xing_reference <= xing_picked;
            if (!crc_good || !sequence_good) begin
              state <= PROBATION;
              good_count <= '0;
            end
            if (!crc_good)
              crc_error <= !crc_error;
            else if (!sequence_good)
              sequence_error <= !sequence_error;
          end
        end

        default:
          state <= SCAN_SETTLE;
      endcase
    end

  // buffer writes: cells of delivered frames as they complete, cell 47 with the crc result at
  // the frame end, and otherwise an invalidating sweep at words 22 to 69. The sweep writes
  // address t between the reads of cell t of two consecutive events, so it never hides a
  // delivered cell before the core has read it
  logic       sweeping;
  logic       sweep_hit;
  logic [5:0] sweep_addr;

  assign sweeping = !rst_n || state != LOCKED;
  assign sweep_addr = 6'(count1 - 7'(SWEEP_START));
  assign sweep_hit = count1 >= 7'(SWEEP_START) && count1 < 7'(SWEEP_START + CELLS);

  always_ff @(posedge clk_word)
    if (rst_n && frame_end && frame_write) begin
      buf_we <= 1'b1;
      buf_addr <= 6'(CELLS - 1);
      buf_wdata <= {!crc_good, frame_valid, xing, last_energy};
    end else if (rst_n && cell_done && frame_write && cell_index != 6'(CELLS - 1)) begin
      buf_we <= 1'b1;
      buf_addr <= cell_index;
      buf_wdata <= {1'b0, frame_valid, xing, cell_energy};
    end else begin
      buf_we <= sweeping && sweep_hit;
      buf_addr <= sweep_addr;
      buf_wdata <= '0;
    end

endmodule
