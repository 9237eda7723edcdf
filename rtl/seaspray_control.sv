// Compute-side end of the AHB-Lite crossing: write grant, events, status and counters
//
// The slave sends one command at a time over the crossing (poll, events clear,
// bank read or bank write), and every answer carries a fresh copy of the status,
// events and counters, so the slave sees them change in bus order. A grant
// request first stops frame starts and gives the grant a cycle later if the
// sequencer is idle, which is how a grant request wins over a held frame_start.
module seaspray_control
  import seaspray_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          write_block,
  input  logic                          stall,

  // sequencer
  input  logic                          idle,
  output logic                          grant,
  input  logic                          start_pending,
  input  logic                          warm,
  input  logic                          ev_start_discarded,
  input  logic                          ev_start_overrun,
  input  logic                          frame_end,
  input  logic [31:0]                   frame_cycles,
  input  logic [31:0]                   iteration_cycles,
  input  logic [31:0]                   barrier_cycles,

  // step unit and slope ingress
  input  logic                          ev_step_saturated,
  input  logic                          ev_slope_last_early,
  input  logic                          ev_slope_last_late,

  // bank bridge
  output logic                          access_start,
  output logic                          access_write,
  output logic [3:0]                    access_bank,
  output logic [BANK_ADDRESS_WIDTH-1:0] access_row,
  output logic [1:0]                    access_word,
  output logic [31:0]                   access_wdata,
  input  logic                          access_done,
  input  logic [31:0]                   access_rdata,

  // crossing to and from the slave
  input  logic                          grant_request,
  input  logic                          channel_request,
  input  logic [47:0]                   channel_command,
  output logic                          channel_acknowledge,
  output logic [169:0]                  channel_response,
  output logic                          compute_ready
);

  localparam logic [1:0] KIND_EVENTS_CLEAR = 2'd1;
  localparam logic [1:0] KIND_BANK_READ = 2'd2;
  localparam logic [1:0] KIND_BANK_WRITE = 2'd3;

  logic         start;
  logic [47:0]  command;
  logic         complete;
  logic [169:0] complete_response;
  logic [1:0]   kind;
  logic         grant_requested;
  logic         grant_seen;
  logic         granted;
  logic [4:0]   events;
  logic [4:0]   new_events;
  logic [4:0]   clear_mask;
  logic [31:0]  frame_count;
  logic [31:0]  last_frame_cycles;
  logic [31:0]  last_iteration_cycles;
  logic [31:0]  last_barrier_cycles;
  logic         answer_next;
  logic         refused;
  logic [3:0]   ready_count;

  seaspray_handshake_response #(
    .COMMAND_WIDTH  (48),
    .RESPONSE_WIDTH (170)
  ) u_channel (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (compute_ready),
    .start             (start),
    .start_command     (command),
    .complete          (complete),
    .complete_response (complete_response),
    .request           (channel_request),
    .command           (channel_command),
    .acknowledge       (channel_acknowledge),
    .response          (channel_response)
  );

  // command fields
  assign kind = command[47:46];
  assign access_bank = command[45:42];
  assign access_row = command[41:34];
  assign access_word = command[33:32];
  assign access_wdata = command[31:0];
  assign access_write = (kind == KIND_BANK_WRITE);

  // compute side ready for the slave
  // Ready stays low for 16 cycles after the write block is released, even after a
  // reset shorter than the minimum. The slave then always sees the reset and drops
  // a waiting request before we take requests again.
  always_ff @(posedge clk) begin
    if (!rst_n || write_block) begin
      ready_count <= '0;
      compute_ready <= 1'b0;
    end else begin
      if (ready_count != 4'd15)
        ready_count <= ready_count + 4'd1;
      compute_ready <= (ready_count == 4'd15);
    end
  end

  // write grant
  seaspray_sync u_grant_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (grant_request),
    .q     (grant_requested)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      grant_seen <= 1'b0;
      granted <= 1'b0;
    end else begin
      grant <= grant_requested;
      grant_seen <= grant;
      granted <= grant_requested && grant && (granted || (grant_seen && idle));
    end
  end

  // sticky events
  // Pulses from the sequencer and the step unit hold through a stall, so they count only where stall is low.
  assign new_events = {
    ev_start_overrun && !stall,
    ev_start_discarded && !stall,
    ev_slope_last_late,
    ev_slope_last_early,
    ev_step_saturated && !stall
  };

  assign clear_mask = (start && kind == KIND_EVENTS_CLEAR) ? command[4:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      events <= '0;
    else
      events <= (events & ~clear_mask) | new_events;
  end

  // frame counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      last_frame_cycles <= '0;
      last_iteration_cycles <= '0;
      last_barrier_cycles <= '0;
    end else if (frame_end && !stall) begin
      frame_count <= frame_count + 32'd1;
      last_frame_cycles <= frame_cycles;
      last_iteration_cycles <= iteration_cycles;
      last_barrier_cycles <= barrier_cycles;
    end
  end

  // commands
  assign access_start = start && (kind == KIND_BANK_READ || (kind == KIND_BANK_WRITE && granted));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_next <= 1'b0;
      refused <= 1'b0;
    end else begin
      answer_next <= start && !access_start;
      if (start)
        refused <= (kind == KIND_BANK_WRITE) && !granted;
    end
  end

  assign complete = answer_next || access_done;

  assign complete_response = {
    refused,
    access_rdata,
    warm,
    start_pending,
    !idle,
    granted,
    events,
    frame_count,
    last_frame_cycles,
    last_iteration_cycles,
    last_barrier_cycles
  };

endmodule
