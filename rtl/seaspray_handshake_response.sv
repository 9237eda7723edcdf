// Answering end of a four-phase handshake between two clock domains
//
// A new request is latched with its command and handed to the user as a
// start pulse, and the user's complete pulse raises acknowledge with the
// response held until request falls. If request falls while the command is
// still being carried out, the requester has been reset, so the command is
// finished but not acknowledged. Requests are taken only while enable is
// high. After our own reset the user must hold enable low long enough for the
// requester to notice and drop a request that was waiting, so that a stale
// command is never carried out.
module seaspray_handshake_response #(
  parameter int COMMAND_WIDTH = 48,
  parameter int RESPONSE_WIDTH = 170
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,

  // local side
  output logic                      start,
  output logic [COMMAND_WIDTH-1:0]  start_command,
  input  logic                      complete,
  input  logic [RESPONSE_WIDTH-1:0] complete_response,

  // crossing
  input  logic                      request,
  input  logic [COMMAND_WIDTH-1:0]  command,
  output logic                      acknowledge,
  output logic [RESPONSE_WIDTH-1:0] response
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ANSWER
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       abandoned;
  logic       answer;

  seaspray_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign answer = (state == BUSY) && complete && !abandoned && request_sync;

  // The response register has no reset. The requester can still see acknowledge
  // high for a few of its cycles after our reset, and must then sample the same
  // data that was acknowledged.
  always_ff @(posedge clk) begin
    if (rst_n && answer)
      response <= complete_response;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      start <= 1'b0;
      start_command <= '0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      start <= 1'b0;

      case (state)
        IDLE: begin
          if (request_sync && enable) begin
            start_command <= command;
            start <= 1'b1;
            abandoned <= 1'b0;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (!request_sync)
            abandoned <= 1'b1;
          if (answer) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (complete) begin
            state <= IDLE;
          end
        end

        ANSWER: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // Registers hold any value until the first reset, so the checks start after it.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  complete_only_when_busy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) complete |-> state == BUSY);
`endif

endmodule
