// AHB-Lite slave: registers, weight memory write port and the hclk end of the crossing
//
// A transfer is decoded in its data phase from the registered address phase.
// Registers and the weight memory answer without wait states. Bank transfers and
// EVENTS writes go to the compute side as one command over the crossing, with
// hreadyout low until the answer is back. Whenever the crossing is free we send a
// poll, and every answer refreshes our copies of the status, events and counters.
// hresetn clears those copies, so after it the first transfer waits for the first answer.
module seaspray_ahb_slave
  import seaspray_pkg::*;
(
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic                            test_mode,

  // AHB-Lite
  input  logic                            hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                     haddr,
  input  logic [2:0]                      hburst,
  input  logic [3:0]                      hprot,
  input  logic                            hmastlock,
  input  logic [1:0]                      htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                            hwrite,
  input  logic [2:0]                      hsize,
  input  logic                            hready,
  input  logic [31:0]                     hwdata,
  output logic                            hreadyout,
  output logic                            hresp,
  output logic [31:0]                     hrdata,

  // weight memory write port
  output logic                            weight_wen,
  output logic [WEIGHT_ADDRESS_WIDTH-1:0] weight_waddr,
  output logic [WEIGHT_WORD_WIDTH-1:0]    weight_wdata,
  output logic [WEIGHT_WORD_WIDTH-1:0]    weight_wmask,

  // crossing to and from the compute side
  output logic                            grant_request,
  output logic                            channel_request,
  output logic [47:0]                     channel_command,
  input  logic                            channel_acknowledge,
  input  logic [169:0]                    channel_response,
  input  logic                            compute_ready
);

  localparam logic [31:0] ID_VALUE = 32'h5343_0100 + 32'(LANES);

  localparam logic [2:0] REGISTER_ID = 3'd0;
  localparam logic [2:0] REGISTER_CONTROL = 3'd1;
  localparam logic [2:0] REGISTER_STATUS = 3'd2;
  localparam logic [2:0] REGISTER_EVENTS = 3'd3;
  localparam logic [2:0] REGISTER_FRAME_COUNT = 3'd4;
  localparam logic [2:0] REGISTER_FRAME_CYCLES = 3'd5;
  localparam logic [2:0] REGISTER_ITERATION_CYCLES = 3'd6;
  localparam logic [2:0] REGISTER_BARRIER_CYCLES = 3'd7;

  localparam logic [1:0] KIND_POLL = 2'd0;
  localparam logic [1:0] KIND_EVENTS_CLEAR = 2'd1;
  localparam logic [1:0] KIND_BANK_READ = 2'd2;
  localparam logic [1:0] KIND_BANK_WRITE = 2'd3;

  typedef enum logic [1:0] {
    NONE,
    FIRST,
    CROSS,
    ERROR_LAST
  } state_t;

  logic         reset_sync_n;
  logic         rst_n;
  state_t       state;
  logic         transfer_taken;
  logic [16:2]  phase_addr;
  logic         phase_write;
  logic         phase_word;
  logic         in_registers;
  logic         in_weights;
  logic         in_banks;
  logic [2:0]   register_index;
  logic         events_access;
  logic         control_access;
  logic         needs_compute;
  logic         needs_grant;
  logic         crosses;
  logic         refused;
  logic         accepted;
  logic         control_write;
  logic         control_change;
  logic [1:0]   control_age;
  logic         grant_confirmed;
  logic         sent_fresh;
  logic         write_granted;
  logic         access_wanted;
  logic         access_sent;
  logic         access_failed;
  logic         access_finished;
  logic         channel_ready;
  logic         channel_settled;
  logic         channel_done;
  logic         channel_failed;
  logic         peer_alive;
  logic         send;
  logic [47:0]  access_command;
  logic [47:0]  send_command;
  logic [169:0] response;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic [3:0]   response_status;
  logic [4:0]   response_events;
  logic [31:0]  response_frame_count;
  logic [31:0]  response_frame_cycles;
  logic [31:0]  response_iteration_cycles;
  logic [31:0]  response_barrier_cycles;
  logic [31:0]  register_value;
  logic         weight_write;
  logic         status_fresh;
  logic         status_wait;

  // hclk reset: synchronizer and hub register
  seaspray_reset_sync u_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (reset_sync_n)
  );

  always_ff @(posedge hclk) begin
    rst_n <= reset_sync_n;
  end

  // crossing
  seaspray_handshake_request #(
    .COMMAND_WIDTH  (48),
    .RESPONSE_WIDTH (170)
  ) u_channel (
    .clk           (hclk),
    .rst_n         (rst_n),
    .send          (send),
    .send_command  (send_command),
    .ready         (channel_ready),
    .settled       (channel_settled),
    .done          (channel_done),
    .failed        (channel_failed),
    .response      (response),
    .peer_alive    (peer_alive),
    .request       (channel_request),
    .command       (channel_command),
    .acknowledge   (channel_acknowledge),
    .peer_response (channel_response),
    .peer_ready    (compute_ready)
  );

  assign response_error = response[169];
  assign response_rdata = response[168:137];
  assign response_status = response[136:133];
  assign response_events = response[132:128];
  assign response_frame_count = response[127:96];
  assign response_frame_cycles = response[95:64];
  assign response_iteration_cycles = response[63:32];
  assign response_barrier_cycles = response[31:0];

  // address phase
  // A transfer reads these until it ends, so they load only while none is held. An
  // interconnect whose select resets with hresetn raises hready while we still hold one.
  always_ff @(posedge hclk) begin
    if (hready && hreadyout) begin
      phase_addr <= haddr[16:2];
      phase_write <= hwrite;
      phase_word <= (hsize == 3'b010) && (haddr[1:0] == 2'b00);
    end
  end

  // decode
  assign in_registers = (phase_addr[16:5] == '0);
  assign in_weights = (phase_addr[16:10] == 7'b000_0010);
  assign in_banks = phase_addr[16];
  assign register_index = phase_addr[4:2];
  assign events_access = in_registers && (register_index == REGISTER_EVENTS);
  assign control_access = in_registers && (register_index == REGISTER_CONTROL);
  assign needs_compute = in_banks || in_weights || events_access;
  assign needs_grant = phase_write && (in_banks || in_weights);
  assign crosses = in_banks || (events_access && phase_write);

  assign refused = !phase_word
                || !(in_registers || in_weights || in_banks)
                || (needs_compute && !peer_alive)
                || (needs_grant && !write_granted);

  // hresetn is asserted asynchronously and reaches only its synchronizer, so nothing
  // here sees it until the internal reset three cycles later. A transfer in its data
  // phase when hresetn falls may still be carried out in that time, at the address
  // the master gave, with whatever hwdata then holds.
  assign accepted = (state == FIRST) && channel_settled && !refused && !status_wait;

  // crossing transfers
  assign access_wanted = (accepted && crosses) || ((state == CROSS) && !access_sent && peer_alive);
  assign access_finished = access_sent && channel_done && !response_error;
  assign access_failed = (access_sent && (channel_failed || (channel_done && response_error)))
                      || (!access_sent && !peer_alive);

  always_comb begin
    access_command[47:46] = in_banks ? (phase_write ? KIND_BANK_WRITE : KIND_BANK_READ) : KIND_EVENTS_CLEAR;
    access_command[45:42] = phase_addr[15:12];
    access_command[41:34] = phase_addr[11:4];
    access_command[33:32] = phase_addr[3:2];
    access_command[31:0] = hwdata;
  end

  // Any free slot of the crossing carries a poll, so status keeps up with the compute side.
  assign send = channel_ready;
  assign send_command = access_wanted ? access_command : {KIND_POLL, 46'd0};

  // bus response
  always_comb begin
    hreadyout = 1'b1;
    hresp = 1'b0;
    if (!rst_n)
      hreadyout = (state != FIRST);
    else case (state)
      FIRST: begin
        if (!channel_settled) begin
          hreadyout = 1'b0;
        end else if (refused) begin
          hreadyout = 1'b0;
          hresp = 1'b1;
        end else if (crosses || status_wait) begin
          hreadyout = 1'b0;
        end
      end

      CROSS: begin
        if (access_failed) begin
          hreadyout = 1'b0;
          hresp = 1'b1;
        end else if (!access_finished) begin
          hreadyout = 1'b0;
        end
      end

      ERROR_LAST: begin
        hresp = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // transfer state
  // The internal reset ends three cycles after hresetn rises, and a transfer that
  // the master starts in that tail is taken into FIRST and held there until the
  // reset ends. Only such a transfer can be in FIRST during reset, since a master
  // in reset drives IDLE. The synchronized reset clears the state from a known
  // input after power-up, but it is still low for two cycles of the tail, so it
  // spares a transfer taken on the edge before.
  always_ff @(posedge hclk) begin
    transfer_taken <= hready && hsel && htrans[1];
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      if (hready && hsel && htrans[1])
        state <= FIRST;
      else if (!reset_sync_n && !transfer_taken)
        state <= NONE;
      access_sent <= 1'b0;
    end else begin
      if (hreadyout) begin
        state <= (hready && hsel && htrans[1]) ? FIRST : NONE;
        access_sent <= 1'b0;
      end else if (hresp) begin
        state <= ERROR_LAST;
        access_sent <= 1'b0;
      end else begin
        if (state == FIRST && channel_settled && !status_wait)
          state <= CROSS;
        if (send && access_wanted)
          access_sent <= 1'b1;
      end
    end
  end

  // CONTROL and the write grant
  // The grant copy is trusted only from an answer to a command sent at least two
  // cycles after GRANT_REQUEST last changed, because the request level and the
  // command cross on separate synchronizers. A change also spoils the answer to
  // a command already in flight.
  assign control_write = accepted && phase_write && control_access;
  assign control_change = control_write && (hwdata[0] != grant_request);
  assign write_granted = grant_request && grant_confirmed && peer_alive;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      grant_request <= 1'b0;
      control_age <= '0;
      sent_fresh <= 1'b0;
      grant_confirmed <= 1'b0;
    end else begin
      if (control_change) begin
        grant_request <= hwdata[0];
        control_age <= '0;
      end else if (control_age != 2'd2) begin
        control_age <= control_age + 2'd1;
      end

      if (send)
        sent_fresh <= (control_age == 2'd2) && !control_change;
      else if (control_change)
        sent_fresh <= 1'b0;

      if (control_change || !peer_alive)
        grant_confirmed <= 1'b0;
      else if (channel_done)
        grant_confirmed <= sent_fresh && response_status[0];
    end
  end

  // Status copies after hresetn
  // A first transfer after the reset that does not cross waits until the first
  // answer has refreshed the copies, whatever it addresses, so that later register
  // transfers keep their zero wait states. A crossing transfer's own answer
  // refreshes them. While the compute side is in reset, its values are the cleared
  // ones that the copies then hold.
  assign status_wait = (state == FIRST) && !crosses && !status_fresh;

  always_ff @(posedge hclk) begin
    if (!rst_n)
      status_fresh <= 1'b0;
    else if (channel_done || (channel_settled && !peer_alive))
      status_fresh <= 1'b1;
  end

  // register read data
  always_comb begin
    case (register_index)
      REGISTER_ID:               register_value = ID_VALUE;
      REGISTER_CONTROL:          register_value = {31'd0, grant_request};
      REGISTER_STATUS:           register_value = {27'd0, response_status[3], !peer_alive, response_status[2:1], write_granted};
      REGISTER_EVENTS:           register_value = {27'd0, response_events};
      REGISTER_FRAME_COUNT:      register_value = response_frame_count;
      REGISTER_FRAME_CYCLES:     register_value = response_frame_cycles;
      REGISTER_ITERATION_CYCLES: register_value = response_iteration_cycles;
      REGISTER_BARRIER_CYCLES:   register_value = response_barrier_cycles;
      default:                   register_value = '0;
    endcase
  end

  always_comb begin
    hrdata = '0;
    if (state == FIRST && in_registers && !phase_write)
      hrdata = register_value;
    else if (state == CROSS && !phase_write)
      hrdata = response_rdata;
  end

  // weight memory write port
  assign weight_write = accepted && phase_write && in_weights;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      weight_wen <= 1'b0;
      weight_waddr <= '0;
      weight_wdata <= '0;
      weight_wmask <= '0;
    end else begin
      weight_wen <= weight_write;
      if (weight_write) begin
        weight_waddr <= phase_addr[9:3];
        weight_wdata <= {hwdata, hwdata};
        weight_wmask <= phase_addr[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end
  end

endmodule
