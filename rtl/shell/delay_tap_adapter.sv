module delay_tap_adapter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] tap_request,
  output logic       loadn,
  output logic       move,
  output logic       direction,
  output logic [6:0] tap
);

  // a step is move high, then move low with the count updated, 2 words per tap; a change of
  // direction takes one more cycle so that direction is stable before the move edge
  typedef enum logic [1:0] {IDLE, SETUP, HIGH, LOW} state_t;
  state_t state;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      loadn <= 1'b0;
      move <= 1'b0;
      direction <= 1'b0;
      tap <= '0;
    end else begin
      loadn <= 1'b1;
      case (state)
        IDLE:
          if (loadn && tap_request != tap) begin
            direction <= tap_request < tap;
            if ((tap_request < tap) == direction) begin
              move <= 1'b1;
              state <= HIGH;
            end else
              state <= SETUP;
          end
        SETUP: begin
          move <= 1'b1;
          state <= HIGH;
        end
        HIGH: begin
          move <= 1'b0;
          tap <= direction ? tap - 7'd1 : tap + 7'd1;
          state <= LOW;
        end
        default:
          // keep stepping without a setup cycle while the direction holds
          if (tap_request != tap && (tap_request < tap) == direction) begin
            move <= 1'b1;
            state <= HIGH;
          end else
            state <= IDLE;
      endcase
    end

endmodule
