module spy_buffer #(
  parameter int LANES = 12,
  parameter int DEPTH = 256
) (
  input  logic                         clk_word,
  input  logic                         rst_word_n,
  input  logic [4*LANES-1:0]           rx_word,

  input  logic                         clk_core,
  input  logic                         trigger_toggle,
  output logic                         captured,
  input  logic                         read_enable,
  input  logic [$clog2(DEPTH)-1:0]     read_addr,
  output logic [4*LANES-1:0]           read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // capture DEPTH words after each trigger
  logic trigger_sync, trigger_seen, done_toggle, writing;
  logic [ADDR_BITS-1:0] write_addr;

  // both directions cross on a falling word edge, half a word from every core edge, so their
  // hold does not depend on the word clock phase that the divider check accepts. each buffer
  // keeps a core copy of the trigger of its own, kept apart from the other buffer's, so the
  // half-word path starts beside the buffer
  logic trigger_local = 1'b0;
  logic trigger_sampled = 1'b0;

  (* keep *) always_ff @(posedge clk_core)
    trigger_local <= trigger_toggle;

  (* crossing = "capture" *) always_ff @(negedge clk_word)
    trigger_sampled <= trigger_local;

  shell_sync trigger_synchronizer (
    .clk(clk_word),
    .d(trigger_sampled),
    .q(trigger_sync)
  );

  always_ff @(posedge clk_word)
    if (!rst_word_n) begin
      trigger_seen <= trigger_sync;
      done_toggle <= trigger_sync;
      writing <= 1'b0;
      write_addr <= '0;
    end else if (!writing) begin
      if (trigger_sync != trigger_seen) begin
        trigger_seen <= trigger_sync;
        writing <= 1'b1;
        write_addr <= '0;
      end
    end else begin
      write_addr <= write_addr + 1'b1;
      if (write_addr == ADDR_BITS'(DEPTH - 1)) begin
        writing <= 1'b0;
        done_toggle <= trigger_seen;
      end
    end

  mem_sdp_2clk #(
    .WIDTH(4 * LANES),
    .DEPTH(DEPTH),
    .BLOCK(1)
  ) storage (
    .write_clk(clk_word),
    .write_enable(writing),
    .write_addr(write_addr),
    .write_data(rx_word),
    .read_clk(clk_core),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  logic done_launch = 1'b0;
  logic done_sync;

  always_ff @(negedge clk_word)
    done_launch <= done_toggle;

  shell_sync done_synchronizer (
    .clk(clk_core),
    .d(done_launch),
    .q(done_sync)
  );

  // a start clears the flag at once; a capture end sets it only when no start came after that
  // capture began, because two starts bring the toggle back to the value of an older capture
  logic trigger_before = 1'b0, done_before = 1'b0, finished = 1'b1;

  always_ff @(posedge clk_core) begin
    trigger_before <= trigger_toggle;
    done_before <= done_sync;
    if (trigger_toggle != trigger_before)
      finished <= 1'b0;
    else if (done_sync != done_before && done_sync == trigger_toggle)
      finished <= 1'b1;
  end

  assign captured = finished;

endmodule
