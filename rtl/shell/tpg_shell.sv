module tpg_shell #(
  // right edge clock delay in 260 ps steps; 0 for simulation, where the reference reaches both
  // plls at once, and set by the synthesis flow from the routed reference delay
  parameter int RIGHT_PHASE_STEPS = 0
) (
  // pins
  input  logic         ref_clk,
  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  input  logic [23:0]  rx_p,
  output logic [15:0]  tx_p,

  // partition
  output logic         clk_core,
  output logic         rst_por_core_n,
  output logic         rst_core_n,
  output logic         clk_word_left,
  output logic         rst_word_left_n,
  output logic         clk_word_right,
  output logic         rst_word_right_n,
  output logic [95:0]  rx_word,
  input  logic [167:0] delay_tap,
  input  logic [63:0]  tx_word,
  output logic         ref_toggle,
  output logic         reg_req,
  output logic         reg_write,
  output logic [14:0]  reg_addr,
  output logic [15:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic         reg_error,
  input  logic [15:0]  reg_rdata
);

  // clocks
  logic clk_ref, clk_edge_left, clk_edge_right, lock_left, lock_right;
  logic stop_left, stop_right, divider_reset_left, divider_reset_right, align_left, align_right;

  shell_clocking #(.RIGHT_PHASE_STEPS(RIGHT_PHASE_STEPS)) clocks (
    .ref_clk(ref_clk),
    .stop_left(stop_left),
    .stop_right(stop_right),
    .divider_reset_left(divider_reset_left),
    .divider_reset_right(divider_reset_right),
    .align_left(align_left),
    .align_right(align_right),
    .clk_ref(clk_ref),
    .clk_core(clk_core),
    .clk_edge_left(clk_edge_left),
    .clk_edge_right(clk_edge_right),
    .clk_word_left(clk_word_left),
    .clk_word_right(clk_word_right),
    .lock_left(lock_left),
    .lock_right(lock_right)
  );

  // reference flops: configuration power-on count and the crossing phase toggle
  logic [3:0] power_on_count = '0;
  logic power_on_n = 1'b0;

  // the release is the count's own end state, not a constant, so no shell flop takes the
  // packer's constant driver
  (* crossing = "launch" *) always_ff @(posedge clk_ref) begin
    if (power_on_count != 4'hF)
      power_on_count <= power_on_count + 4'd1;
    power_on_n <= power_on_count == 4'hF;
  end

  logic ref_toggle_flop = 1'b0;

  always_ff @(negedge clk_ref)
    ref_toggle_flop <= ~ref_toggle_flop;

  assign ref_toggle = ref_toggle_flop;

  // power-on sequence
  logic gearing_reset, word_release, core_release, sequence_done, sequence_failed;
  logic [15:0] phase_status;

  reset_sequencer sequencer (
    .clk_core(clk_core),
    .clk_word_left(clk_word_left),
    .clk_word_right(clk_word_right),
    .power_on_n(power_on_n),
    .lock_left(lock_left),
    .lock_right(lock_right),
    .stop_left(stop_left),
    .stop_right(stop_right),
    .divider_reset_left(divider_reset_left),
    .divider_reset_right(divider_reset_right),
    .align_left(align_left),
    .align_right(align_right),
    .gearing_reset(gearing_reset),
    .rst_por_core_n(rst_por_core_n),
    .word_release(word_release),
    .core_release(core_release),
    .done(sequence_done),
    .failed(sequence_failed),
    .phase_status(phase_status)
  );

  // host resets on top of the power-on release
  logic rst_shell_n;
  logic [2:0] reset_request;
  logic word_left_run, word_right_run;

  shell_reset_sync shell_reset (
    .clk(clk_core),
    .arst_n(power_on_n & lock_left),
    .rst_n(rst_shell_n)
  );

  always_ff @(posedge clk_core) begin
    rst_core_n <= core_release && !reset_request[0];
    word_left_run <= word_release && !reset_request[1];
    word_right_run <= word_release && !reset_request[2];
  end

  shell_reset_sync word_left_reset (
    .clk(clk_word_left),
    .arst_n(word_left_run),
    .rst_n(rst_word_left_n)
  );

  shell_reset_sync word_right_reset (
    .clk(clk_word_right),
    .arst_n(word_right_run),
    .rst_n(rst_word_right_n)
  );

  // shell word logic runs from the power-on release only
  logic shell_word_left_n, shell_word_right_n;

  shell_reset_sync shell_word_left_reset (
    .clk(clk_word_left),
    .arst_n(word_release),
    .rst_n(shell_word_left_n)
  );

  shell_reset_sync shell_word_right_reset (
    .clk(clk_word_right),
    .arst_n(word_release),
    .rst_n(shell_word_right_n)
  );

  // gearing reset released in each word domain, so that its long route to the io cells is timed
  // inside the domain and not as a core crossing
  logic gearing_left_n, gearing_right_n;

  shell_reset_sync gearing_left_reset (
    .clk(clk_word_left),
    .arst_n(!gearing_reset),
    .rst_n(gearing_left_n)
  );

  shell_reset_sync gearing_right_reset (
    .clk(clk_word_right),
    .arst_n(!gearing_reset),
    .rst_n(gearing_right_n)
  );

  // lane gearing
  genvar lane;

  for (lane = 0; lane < 24; lane++) begin : rx_lane
    lane_rx_gearing gearing (
      .pad(rx_p[lane]),
      .clk_edge(lane < 12 ? clk_edge_left : clk_edge_right),
      .clk_word(lane < 12 ? clk_word_left : clk_word_right),
      .rst_word_n(lane < 12 ? shell_word_left_n : shell_word_right_n),
      .gearing_reset(lane < 12 ? !gearing_left_n : !gearing_right_n),
      .delay_tap(delay_tap[lane*7 +: 7]),
      .rx_word(rx_word[lane*4 +: 4])
    );
  end

  for (lane = 0; lane < 16; lane++) begin : tx_lane
    lane_tx_gearing gearing (
      .clk_edge(lane < 8 ? clk_edge_left : clk_edge_right),
      .clk_word(lane < 8 ? clk_word_left : clk_word_right),
      .gearing_reset(lane < 8 ? !gearing_left_n : !gearing_right_n),
      .tx_word(tx_word[lane*4 +: 4]),
      .pad(tx_p[lane])
    );
  end

  // host port
  logic request_toggle, request_write, answer_toggle;
  logic [14:0] request_addr;
  logic [15:0] request_wdata, answer_rdata;
  logic [7:0] answer_code;

  spi_slave spi (
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(power_on_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .answer_toggle(answer_toggle),
    .answer_code(answer_code),
    .answer_rdata(answer_rdata)
  );

  logic spy_trigger, spy_read;
  logic [1:0] spy_captured;
  logic [2:0] spy_group;
  logic [7:0] spy_word;
  logic [15:0] spy_rdata;

  reg_bridge bridge (
    .clk(clk_core),
    .rst_n(rst_shell_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .answer_toggle(answer_toggle),
    .answer_code(answer_code),
    .answer_rdata(answer_rdata),
    .rst_core_n(rst_core_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .reset_request(reset_request),
    .phase_status(phase_status),
    .clock_status({sequence_failed, sequence_done, lock_right, lock_left}),
    .spy_trigger(spy_trigger),
    .spy_captured(spy_captured),
    .spy_read(spy_read),
    .spy_group(spy_group),
    .spy_word(spy_word),
    .spy_rdata(spy_rdata)
  );

  // spy buffers, one per side
  logic spy_toggle;
  logic [47:0] spy_left_data, spy_right_data;

  always_ff @(posedge clk_core)
    if (!rst_shell_n)
      spy_toggle <= 1'b0;
    else if (spy_trigger)
      spy_toggle <= ~spy_toggle;

  spy_buffer #(.LANES(12)) spy_left (
    .clk_word(clk_word_left),
    .rst_word_n(shell_word_left_n),
    .rx_word(rx_word[47:0]),
    .clk_core(clk_core),
    .trigger_toggle(spy_toggle),
    .captured(spy_captured[0]),
    .read_enable(spy_read),
    .read_addr(spy_word),
    .read_data(spy_left_data)
  );

  spy_buffer #(.LANES(12)) spy_right (
    .clk_word(clk_word_right),
    .rst_word_n(shell_word_right_n),
    .rx_word(rx_word[95:48]),
    .clk_core(clk_core),
    .trigger_toggle(spy_toggle),
    .captured(spy_captured[1]),
    .read_enable(spy_read),
    .read_addr(spy_word),
    .read_data(spy_right_data)
  );

  logic [95:0] spy_data;
  assign spy_data = {spy_right_data, spy_left_data};
  assign spy_rdata = spy_data[spy_group * 16 +: 16];

endmodule
