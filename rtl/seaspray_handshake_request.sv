// Requesting end of a four-phase handshake between two clock domains
//
// One command at a time is held on command while request is high, and the
// answer is taken from peer_response once the synchronized acknowledge rises.
// We drop request as soon as the other side reports that it is in reset and
// tell the user the command failed. After our own reset we wait for the
// synchronizers to fill and for acknowledge to fall before sending again, so
// either domain can be reset alone.
module seaspray_handshake_request #(
  parameter int COMMAND_WIDTH = 48,
  parameter int RESPONSE_WIDTH = 170
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // local side
  input  logic                      send,
  input  logic [COMMAND_WIDTH-1:0]  send_command,
  output logic                      ready,
  output logic                      settled,
  output logic                      done,
  output logic                      failed,
  output logic [RESPONSE_WIDTH-1:0] response,
  output logic                      peer_alive,

  // crossing
  output logic                      request,
  output logic [COMMAND_WIDTH-1:0]  command,
  input  logic                      acknowledge,
  input  logic [RESPONSE_WIDTH-1:0] peer_response,
  input  logic                      peer_ready
);

  typedef enum logic [1:0] {
    SETTLE,
    DRAIN,
    IDLE,
    WAIT
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic       acknowledge_sync;
  logic       launch;

  seaspray_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  seaspray_sync u_peer_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_ready),
    .q     (peer_alive)
  );

  assign ready = (state == IDLE) && peer_alive;
  assign settled = (state != SETTLE);

  assign launch = (state == IDLE) && send && peer_alive;

  // The command register has no reset and changes only when a command is sent.
  // The other side may latch it just as our reset drops request, and must then
  // see the whole of the command that was sent.
  always_ff @(posedge clk) begin
    if (rst_n && launch)
      command <= send_command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= '0;
      request <= 1'b0;
      response <= '0;
      done <= 1'b0;
      failed <= 1'b0;
    end else begin
      done <= 1'b0;
      failed <= 1'b0;

      // a peer in reset has lost the state we copied from it
      if (!peer_alive)
        response <= '0;

      case (state)
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2)
            state <= DRAIN;
        end

        DRAIN: begin
          if (!acknowledge_sync)
            state <= IDLE;
        end

        IDLE: begin
          if (launch) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!peer_alive) begin
            request <= 1'b0;
            failed <= 1'b1;
            state <= DRAIN;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            response <= peer_response;
            done <= 1'b1;
            state <= DRAIN;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

endmodule
