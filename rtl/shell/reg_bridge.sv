module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // spi side
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [14:0] request_addr,
  input  logic [15:0] request_wdata,
  output logic        answer_toggle,
  output logic [7:0]  answer_code,
  output logic [15:0] answer_rdata,

  // partition register bus
  input  logic        rst_core_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [14:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [15:0] reg_rdata,

  // shell registers
  output logic [2:0]  reset_request,
  input  logic [15:0] phase_status,
  input  logic [3:0]  clock_status,
  output logic        spy_trigger,
  input  logic [1:0]  spy_captured,
  output logic        spy_read,
  output logic [2:0]  spy_group,
  output logic [7:0]  spy_word,
  input  logic [15:0] spy_rdata
);

  localparam logic [15:0] SHELL_ID = 16'h5001;
  localparam logic [14:0] ADDR_SHELL_ID = 15'h7F00;
  localparam logic [14:0] ADDR_RESET = 15'h7F01;
  localparam logic [14:0] ADDR_PHASE_STATUS = 15'h7F02;
  localparam logic [14:0] ADDR_CLOCK_STATUS = 15'h7F03;
  localparam logic [14:0] ADDR_SPY_CONTROL = 15'h7F04;
  localparam logic [14:0] ADDR_SPY_POINTER = 15'h7F05;
  localparam logic [14:0] ADDR_SPY_DATA = 15'h7F06;

  localparam logic [7:0] ANSWER_NONE = 8'h00;
  localparam logic [7:0] ANSWER_DONE = 8'h01;
  localparam logic [7:0] ANSWER_RESET = 8'h02;
  localparam logic [7:0] ANSWER_BAD_ADDRESS = 8'h03;

  localparam int ACK_TIMEOUT = 15;
  localparam logic [2:0] SPY_GROUPS = 3'd6;

  logic request_sync, last_request;

  shell_sync request_synchronizer (
    .clk(clk),
    .d(request_toggle),
    .q(request_sync)
  );

  // a request taken while the core datapath is in reset would reach the partition in the release
  // cycle at the earliest, so it is refused; one taken in the release cycle reaches it a cycle later
  logic core_blocked;

  assign core_blocked = !rst_core_n;

  typedef enum logic [1:0] {IDLE, WAIT_PARTITION, WAIT_SPY} state_t;
  state_t state;
  logic [3:0] timer;
  logic shell_target, spy_data_read;

  assign shell_target = request_addr[14:8] == ADDR_SHELL_ID[14:8];
  assign spy_data_read = !request_write && request_addr == ADDR_SPY_DATA && spy_group < SPY_GROUPS;

  (* crossing = "launch" *) always_ff @(posedge clk)
    if (!rst_n) begin
      // take the toggle as already served, so a request older than the reset is not replayed
      last_request <= request_sync;
      answer_toggle <= request_sync;
      answer_code <= ANSWER_NONE;
      answer_rdata <= '0;
      state <= IDLE;
      timer <= '0;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      reset_request <= '0;
      spy_trigger <= 1'b0;
      spy_read <= 1'b0;
      spy_group <= '0;
      spy_word <= '0;
    end else begin
      reg_req <= 1'b0;
      spy_trigger <= 1'b0;
      spy_read <= 1'b0;
      timer <= timer + 4'd1;

      case (state)
        IDLE:
          if (request_sync != last_request) begin
            last_request <= request_sync;
            answer_code <= ANSWER_DONE;
            answer_rdata <= '0;
            timer <= '0;

            if (shell_target) begin
              if (!spy_data_read)
                answer_toggle <= request_sync;
              if (request_write)
                case (request_addr)
                  ADDR_RESET: reset_request <= request_wdata[2:0];
                  ADDR_SPY_CONTROL: spy_trigger <= request_wdata[0];
                  ADDR_SPY_POINTER: {spy_group, spy_word} <= request_wdata[10:0];
                  default: answer_code <= ANSWER_BAD_ADDRESS;
                endcase
              else
                case (request_addr)
                  ADDR_SHELL_ID: answer_rdata <= SHELL_ID;
                  ADDR_RESET: answer_rdata <= {13'b0, reset_request};
                  ADDR_PHASE_STATUS: answer_rdata <= phase_status;
                  ADDR_CLOCK_STATUS: answer_rdata <= {12'b0, clock_status};
                  ADDR_SPY_CONTROL: answer_rdata <= {14'b0, spy_captured};
                  ADDR_SPY_POINTER: answer_rdata <= {5'b0, spy_group, spy_word};
                  ADDR_SPY_DATA:
                    if (spy_data_read) begin
                      spy_read <= 1'b1;
                      state <= WAIT_SPY;
                    end else
                      answer_code <= ANSWER_BAD_ADDRESS;
                  default: answer_code <= ANSWER_BAD_ADDRESS;
                endcase
            end else if (core_blocked) begin
              answer_toggle <= request_sync;
              answer_code <= ANSWER_RESET;
            end else begin
              reg_req <= 1'b1;
              reg_write <= request_write;
              reg_addr <= request_addr;
              reg_wdata <= request_wdata;
              state <= WAIT_PARTITION;
            end
          end

        WAIT_PARTITION:
          if (reg_ack) begin
            answer_code <= reg_error ? ANSWER_BAD_ADDRESS : ANSWER_DONE;
            answer_rdata <= reg_write ? 16'h0000 : reg_rdata;
            answer_toggle <= last_request;
            state <= IDLE;
          end else if (!rst_core_n) begin
            answer_code <= ANSWER_RESET;
            answer_toggle <= last_request;
            state <= IDLE;
          end else if (timer == ACK_TIMEOUT[3:0]) begin
            answer_code <= ANSWER_NONE;
            answer_toggle <= last_request;
            state <= IDLE;
          end

        default:
          // spy memory read takes two cycles, then the pointer moves to the next word
          if (timer == 4'd2) begin
            answer_rdata <= spy_rdata;
            answer_toggle <= last_request;
            {spy_group, spy_word} <= {spy_group, spy_word} + 11'd1;
            state <= IDLE;
          end
      endcase
    end

endmodule
