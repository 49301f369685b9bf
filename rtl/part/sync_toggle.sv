module sync_toggle (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle_in,
  output logic pulse
);

  logic synced;
  logic seen;

  sync_bit sync (
    .clk    (clk),
    .enable (1'b1),
    .d      (toggle_in),
    .q      (synced)
  );

  // load the synchronized level during reset, so a release never reports an event
  always_ff @(posedge clk) begin
    seen <= synced;
    if (!rst_n)
      pulse <= 1'b0;
    else
      pulse <= synced != seen;
  end

endmodule
