module sync_snapshot_handshake (
  input  logic clk,
  input  logic power_on,
  input  logic hold,
  input  logic enable,
  input  logic core_tick,
  input  logic start,
  input  logic give_up,
  output logic ok,
  output logic in_order
);

  // The core runs on core_tick and the word side on enable, so every ratio and gap between the
  // two clocks is allowed. A power-on reset resets both sides and lasts at least three enabled
  // word edges, as the reset sequencer keeps the word domains in reset well past the core's
  // release. The word domain's own reset (hold) and the core's time-out (give_up) come at any time.
  logic [1:0] reset_count;
  logic       in_reset;

  always_ff @(posedge clk)
    if (power_on)
      reset_count <= 2'd3;
    else if (reset_count != '0)
      reset_count <= reset_count - 2'd1;

  assign in_reset = power_on || reset_count != '0;

  // requester, as the core's measure command
  logic       request;
  logic       waiting;
  logic [1:0] issued;
  logic       acknowledge;
  logic       ack_meta;
  logic       ack_synced;
  logic       done;
  logic [1:0] data_out;

  assign done = ack_synced == request;

  always_ff @(posedge clk)
    if (in_reset) begin
      request <= 1'b0;
      waiting <= 1'b0;
      issued <= '0;
      ack_meta <= 1'b0;
      ack_synced <= 1'b0;
    end else if (core_tick) begin
      ack_meta <= acknowledge;
      ack_synced <= ack_meta;
      if (!waiting && start) begin
        waiting <= 1'b1;
        if (done) begin
          request <= !request;
          issued <= issued + 2'd1;
        end
      end else if (waiting && (done || give_up)) begin
        waiting <= 1'b0;
      end
    end

  // The snapshot takes the number of the latest request as its data, so an answer read by the
  // requester can be told from a stale or cleared one.
  sync_snapshot #(.WIDTH(2)) snapshot (
    .clk,
    .enable(enable || in_reset),
    .rst_n(!in_reset),
    .hold,
    .request,
    .data_in(issued),
    .acknowledge,
    .data_out
  );

  // Around the loop from the request through both synchronizers back to the core, the levels
  // change at most once, so at most one request is in flight. An acknowledge at the request
  // level carries that request's number.
  logic [5:0] loop;
  logic       one_change;

  assign loop = {request, snapshot.sync.meta, snapshot.request_synced, acknowledge, ack_meta, ack_synced};
  assign one_change = loop == '0 || loop == '1 ||
                      loop == 6'b100000 || loop == 6'b110000 || loop == 6'b111000 ||
                      loop == 6'b111100 || loop == 6'b111110 ||
                      loop == 6'b011111 || loop == 6'b001111 || loop == 6'b000111 ||
                      loop == 6'b000011 || loop == 6'b000001;

  assign in_order = in_reset || (one_change && (acknowledge != request || data_out == issued));

  // an answer the requester takes is the answer to its latest request
  assign ok = in_reset || !waiting || !done || data_out == issued;

endmodule
