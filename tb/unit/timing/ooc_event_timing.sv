// every input passes a flop, so the paths from the driving units are timed out of context
module ooc_event_timing (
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

  logic         rst_core_q;
  logic         resync_q;
  logic         measure_q;
  logic [4:0]   ref_lane_q;
  logic [5:0]   slot_offset_q;
  logic [1:0]   xing_trim_q;
  logic [23:0]  lane_locked_q;
  logic [95:0]  arrival_left_q;
  logic [95:0]  arrival_right_q;
  logic [287:0] lane_head_xing_q;
  logic [23:0]  lane_head_valid_q;

  always_ff @(posedge clk_core) begin
    rst_core_q <= rst_core_n;
    resync_q <= resync;
    measure_q <= measure;
    ref_lane_q <= ref_lane;
    slot_offset_q <= slot_offset;
    xing_trim_q <= xing_trim;
    lane_locked_q <= lane_locked;
    arrival_left_q <= arrival_left;
    arrival_right_q <= arrival_right;
    lane_head_xing_q <= lane_head_xing;
    lane_head_valid_q <= lane_head_valid;
  end

  event_timing timing (
    .clk_core,
    .rst_por_n,
    .rst_core_n(rst_core_q),
    .ref_toggle,
    .resync(resync_q),
    .measure(measure_q),
    .ref_lane(ref_lane_q),
    .slot_offset(slot_offset_q),
    .xing_trim(xing_trim_q),
    .lane_locked(lane_locked_q),
    .measure_req_left,
    .measure_req_right,
    .measure_ack_left,
    .measure_ack_right,
    .arrival_left(arrival_left_q),
    .arrival_right(arrival_right_q),
    .lane_head_xing(lane_head_xing_q),
    .lane_head_valid(lane_head_valid_q),
    .slot,
    .slot_zero,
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

endmodule
