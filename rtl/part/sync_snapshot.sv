module sync_snapshot #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             request,
  input  logic [WIDTH-1:0] data_in,
  output logic             acknowledge,
  output logic [WIDTH-1:0] data_out
);

  logic request_synced;

  sync_bit sync (
    .clk    (clk),
    .enable (enable),
    .d      (request),
    .q      (request_synced)
  );

  // two-phase handshake: a request is pending while the request and acknowledge levels differ.
  // data_out changes only in the cycle the acknowledge flips, so the requester samples it after
  // synchronizing the acknowledge without a further check. The reset is taken on enabled edges
  // too, because acknowledge and data_out are launched into the other clock. rst_n must come
  // only with a reset of the requester. hold answers nothing and keeps the acknowledge level,
  // because a cleared acknowledge would make the next request read as answered after an odd
  // number of requests
  (* crossing = "launch" *) always_ff @(posedge clk)
    if (enable) begin
      if (!rst_n) begin
        acknowledge <= 1'b0;
        data_out <= '0;
      end else if (!hold && request_synced != acknowledge) begin
        acknowledge <= request_synced;
        data_out <= data_in;
      end
    end

endmodule
