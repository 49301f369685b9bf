module reset_sequencer #(
  parameter int MAX_TRIES = 8,
  parameter int PROBE_ROUNDS = 4
) (
  input  logic        clk_core,
  input  logic        clk_word_left,
  input  logic        clk_word_right,
  input  logic        power_on_n,
  input  logic        lock_left,
  input  logic        lock_right,

  output logic        stop_left,
  output logic        stop_right,
  output logic        divider_reset_left,
  output logic        divider_reset_right,
  output logic        align_left,
  output logic        align_right,
  output logic        gearing_reset,
  output logic        rst_por_core_n,
  output logic        word_release,
  output logic        core_release,
  output logic        done,
  output logic        failed,
  output logic [15:0] phase_status
);

  localparam int PLANNED_TRIP = 2;

  logic rst_n, lock_right_sync;

  shell_reset_sync reset_sync (
    .clk(clk_core),
    .arst_n(power_on_n & lock_left),
    .rst_n(rst_n)
  );

  shell_sync lock_sync (
    .clk(clk_core),
    .d(lock_right),
    .q(lock_right_sync)
  );

  // divider phase probes: core toggle -> word flop -> word flop -> core flop. kept, so that
  // synthesis neither merges the two toggles nor renames the nets the crossing list bounds
  (* keep *) logic [1:0] probe = '0;
  logic [1:0] probe_back = '0;
  (* keep *) logic probe_left_a = 1'b0, probe_left_b = 1'b0;
  (* keep *) logic probe_right_a = 1'b0, probe_right_b = 1'b0;

`ifdef SYNTHESIS
  (* crossing = "capture" *) always_ff @(posedge clk_word_left) begin
    probe_left_a <= probe[0];
    probe_left_b <= probe_left_a;
  end

  (* crossing = "capture" *) always_ff @(posedge clk_word_right) begin
    probe_right_a <= probe[1];
    probe_right_b <= probe_right_a;
  end

  (* crossing = "capture" *) always_ff @(posedge clk_core)
    probe_back <= {probe_right_b, probe_left_b};
`else
  // the check reads a word clock offset as planned only while it is below the probe path delay,
  // and the primitive models have none, so each probe net is given the minimum routed delay
  // that the crossing list allows
  logic [1:0] probe_routed;
  logic probe_left_routed, probe_right_routed;

  assign #700ps probe_routed = probe;
  assign #700ps probe_left_routed = probe_left_b;
  assign #700ps probe_right_routed = probe_right_b;

  always_ff @(posedge clk_word_left) begin
    probe_left_a <= probe_routed[0];
    probe_left_b <= probe_left_a;
  end

  always_ff @(posedge clk_word_right) begin
    probe_right_a <= probe_routed[1];
    probe_right_b <= probe_right_a;
  end

  always_ff @(posedge clk_core)
    probe_back <= {probe_right_routed, probe_left_routed};
`endif

  // sequence
  typedef enum logic [3:0] {
    WAIT_LOCK, STOP, DIVIDER_RESET, DIVIDER_RUN, RESTART, PROBE, DECIDE,
    RELEASE_EVENT, RELEASE_WORD, RELEASE_CORE, DONE, FAILED, SLIP
  } state_t;

  state_t state;
  logic [7:0] timer;
  logic [1:0] pending, seen, bad;
  logic [2:0] trip [2];
  logic [3:0] tries [2];
  logic [1:0] good;
  logic [$clog2(PROBE_ROUNDS+1)-1:0] round;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      state <= WAIT_LOCK;
      timer <= '0;
      stop_left <= 1'b0;
      stop_right <= 1'b0;
      divider_reset_left <= 1'b1;
      divider_reset_right <= 1'b1;
      align_left <= 1'b0;
      align_right <= 1'b0;
      gearing_reset <= 1'b1;
      rst_por_core_n <= 1'b0;
      word_release <= 1'b0;
      core_release <= 1'b0;
      pending <= 2'b11;
      seen <= '0;
      bad <= '0;
      good <= '0;
      round <= '0;
      probe <= '0;
      trip[0] <= '0;
      trip[1] <= '0;
      tries[0] <= '0;
      tries[1] <= '0;
    end else begin
      timer <= timer + 8'd1;

      // a right lock loss is treated as a new power-on
      if (state != WAIT_LOCK && !lock_right_sync) begin
        state <= WAIT_LOCK;
        timer <= '0;
        stop_left <= 1'b0;
        stop_right <= 1'b0;
        divider_reset_left <= 1'b1;
        divider_reset_right <= 1'b1;
        align_left <= 1'b0;
        align_right <= 1'b0;
        gearing_reset <= 1'b1;
        rst_por_core_n <= 1'b0;
        word_release <= 1'b0;
        core_release <= 1'b0;
        pending <= 2'b11;
        good <= '0;
        tries[0] <= '0;
        tries[1] <= '0;
      end else
        case (state)
          WAIT_LOCK:
            if (!lock_right_sync)
              timer <= '0;
            else if (timer == 8'd31) begin
              state <= STOP;
              timer <= '0;
            end

          // divider synchronization of the pending sides
          STOP: begin
            stop_left <= pending[0];
            stop_right <= pending[1];
            gearing_reset <= 1'b1;
            if (timer == 8'd7) begin
              state <= DIVIDER_RESET;
              timer <= '0;
            end
          end

          DIVIDER_RESET: begin
            divider_reset_left <= pending[0];
            divider_reset_right <= pending[1];
            if (timer == 8'd7) begin
              state <= DIVIDER_RUN;
              timer <= '0;
            end
          end

          DIVIDER_RUN: begin
            divider_reset_left <= 1'b0;
            divider_reset_right <= 1'b0;
            if (timer == 8'd7) begin
              state <= RESTART;
              timer <= '0;
            end
          end

          RESTART: begin
            stop_left <= 1'b0;
            stop_right <= 1'b0;
            if (timer == 8'd15) begin
              gearing_reset <= 1'b0;
              state <= PROBE;
              timer <= '0;
              round <= '0;
              bad <= '0;
            end
          end

          // one probe round: toggle, then watch 7 cycles for the toggle to come back
          PROBE:
            if (timer == 8'd0) begin
              probe <= probe ^ pending;
              seen <= '0;
            end else if (timer == 8'd8) begin
              for (int s = 0; s < 2; s++)
                if (pending[s] && !(seen[s] && trip[s] == PLANNED_TRIP[2:0]))
                  bad[s] <= 1'b1;
              timer <= '0;
              round <= round + 1'b1;
              if (int'(round) == PROBE_ROUNDS - 1)
                state <= DECIDE;
            end else
              for (int s = 0; s < 2; s++)
                if (pending[s] && !seen[s] && probe_back[s] == probe[s]) begin
                  seen[s] <= 1'b1;
                  trip[s] <= timer[2:0] - 3'd1;
                end

          DECIDE: begin
            timer <= '0;
            good <= good | (pending & ~bad);
            for (int s = 0; s < 2; s++)
              if (pending[s])
                tries[s] <= tries[s] + 4'd1;
            if (bad == '0)
              state <= RELEASE_EVENT;
            else if (tries[0] + 4'd1 >= MAX_TRIES[3:0] && bad[0] ||
                     tries[1] + 4'd1 >= MAX_TRIES[3:0] && bad[1])
              state <= FAILED;
            else begin
              pending <= bad;
              state <= SLIP;
            end
          end

          // The restart lands on the same edge clock edge every time, because the core clock and
          // the stop synchronizer in ECLKSYNCB are locked to the edge clock, so a side that reads
          // the off phase is not synchronized again. Its divider is slipped by one edge cycle
          // with ALIGNWD instead and checked again.
          SLIP: begin
            gearing_reset <= 1'b1;
            align_left <= pending[0] && timer < 8'd8;
            align_right <= pending[1] && timer < 8'd8;
            if (timer == 8'd23) begin
              gearing_reset <= 1'b0;
              state <= PROBE;
              timer <= '0;
              round <= '0;
              bad <= '0;
            end
          end

          // event timing, word domains, core, in that order
          RELEASE_EVENT: begin
            rst_por_core_n <= 1'b1;
            if (timer == 8'd3) begin
              state <= RELEASE_WORD;
              timer <= '0;
            end
          end

          RELEASE_WORD: begin
            word_release <= 1'b1;
            if (timer == 8'd7) begin
              state <= RELEASE_CORE;
              timer <= '0;
            end
          end

          RELEASE_CORE: begin
            core_release <= 1'b1;
            state <= DONE;
          end

          DONE, FAILED:
            timer <= '0;

          default:
            state <= WAIT_LOCK;
        endcase
    end

  assign done = state == DONE;
  assign failed = state == FAILED;
  assign phase_status = {good[1], trip[1], tries[1], good[0], trip[0], tries[0]};

endmodule
