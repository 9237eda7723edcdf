// Frame sequencer. A frame copies the stencil, runs the 18 right-hand side passes (layer outer,
// sensor inner) and writes b, then the starting operator pass and eight iterations of operator pass,
// barrier, update pass and barrier, and ends with the output pass. Every cycle it issues one slot:
// a weight memory read with the tiles' control word, which the broadcast registers two cycles later,
// and a bank access, which is delayed by the same two cycles so both reach the tiles together.
module seaspray_sequencer
  import seaspray_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // stall
  input  logic                             bridge_stall_req,
  input  logic                             slope_stall_req,
  input  logic                             est_stall_req,
  output logic                             stall,

  // banks and weight memory
  output logic [BANK_ADDRESS_WIDTH-1:0]    bank_addr_next,
  output logic                             bank_ce_next,
  output logic                             bank_we_next,
  output logic [WEIGHT_ADDRESS_WIDTH-1:0]  weight_raddr,
  output logic                             weight_ren,
  input  logic [WEIGHT_WORD_WIDTH-1:0]     weight_rdata,

  // broadcast
  output logic [1:0]                       bcast_mode,
  output logic [1:0]                       bcast_layer,
  output logic [3:0]                       bcast_stencil,
  output logic [TAP_CONTROL_WIDTH-1:0]     bcast_control,
  output logic [STEP_WIDTH-1:0]            tile_alpha,
  output logic [STEP_WIDTH-1:0]            tile_beta,

  // slope reader
  output logic                             reader_start,
  output logic [2:0]                       reader_sensor,
  output logic [5:0]                       reader_oy,
  output logic [5:0]                       reader_ox,
  input  logic                             reader_done,

  // step unit
  output logic                             step_go,
  output logic [1:0]                       step_op,
  input  logic                             step_done,
  input  logic [STEP_WIDTH-1:0]            step_alpha,
  input  logic [STEP_WIDTH-1:0]            step_beta,

  // estimate output
  output logic                             est_capture,
  output logic                             est_row_last,
  input  logic                             est_frame_done,

  // frames
  input  logic                             frame_start,
  input  logic                             frame_begun,
  output logic                             frame_take,
  output logic                             frame_release,
  input  logic                             grant,
  output logic                             idle,
  output logic                             ev_start_discarded,
  output logic                             ev_start_overrun,
  output logic                             start_pending,
  output logic                             warm,
  output logic                             frame_end,
  output logic [31:0]                      frame_cycles,
  output logic [31:0]                      iteration_cycles,
  output logic [31:0]                      barrier_cycles
);

  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_CLAIM = 4'd1;
  localparam logic [3:0] PHASE_STENCIL = 4'd2;
  localparam logic [3:0] PHASE_RHS_WORD = 4'd3;
  localparam logic [3:0] PHASE_RHS_WAIT = 4'd4;
  localparam logic [3:0] PHASE_RHS_MULTIPLY = 4'd5;
  localparam logic [3:0] PHASE_RHS_LAST = 4'd6;
  localparam logic [3:0] PHASE_FILL = 4'd7;
  localparam logic [3:0] PHASE_TAPS = 4'd8;
  localparam logic [3:0] PHASE_STEP = 4'd9;
  localparam logic [3:0] PHASE_UPDATE = 4'd10;
  localparam logic [3:0] PHASE_OUTPUT = 4'd11;
  localparam logic [3:0] PHASE_FINISH = 4'd12;

  localparam logic [1:0] STEP_RR0 = 2'd0;
  localparam logic [1:0] STEP_ALPHA = 2'd1;
  localparam logic [1:0] STEP_BETA = 2'd2;

  localparam int BARRIER_LIMIT = 34;
  // A new step size reaches the tiles through the step register here and the band register beside each tile.
  localparam int STEP_STAGES = 2;
  localparam int GROUPS = GRID / LANES;
  localparam int FILL_SLOTS = 2 + 6 * (LANES + 2) + FILL_GAP;
  localparam int ROWS = LAYERS * BAND_ROWS * GRID;
  localparam int UPDATE_SLOTS = ROWS - 1 + DOT_DELAY;
  localparam int OUTPUT_SLOTS = 4 * (ROWS - 1) + WRITE_DELAY;
  localparam int B_WRITE_FIRST = 4;
  localparam int B_WRITE_SLOTS = B_WRITE_FIRST + 2 * (BAND_ROWS * GRID - 1) + WRITE_DELAY;

  // Tap positions of the bank accesses within an output row: write-back reads of the previous row,
  // their writes WRITE_DELAY later, then the loads for the next column group.
  localparam int WB_READ_TAP = 6;
  localparam int WB_WRITE_TAP = WB_READ_TAP + WRITE_DELAY;
  localparam int LOAD_TAP = WB_WRITE_TAP + 2 * LANES;
  localparam int STEP_TAP = WB_READ_TAP + 2 * (LANES - 1) + DOT_DELAY;

  // stall register
  // bank_stall is a copy for the bank stage below, which needs it at once, while stall
  // itself fans out across the die.
  logic bank_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      bank_stall <= 1'b0;
    end else begin
      stall <= bridge_stall_req | slope_stall_req | est_stall_req;
      bank_stall <= bridge_stall_req | slope_stall_req | est_stall_req;
    end
  end

  // state
  logic [3:0]  phase;
  logic [9:0]  count;
  logic [3:0]  group;
  logic [2:0]  row_slot;
  logic [6:0]  tap;
  logic [1:0]  layer;
  logic [2:0]  sensor;
  logic [3:0]  iteration;
  logic [1:0]  step_kind;
  logic        cold;
  logic        reader_finished;
  logic        b_active;
  logic [7:0]  b_count;
  logic [1:0]  b_layer;
  logic [31:0] iteration_count;
  logic [31:0] iteration_longest;
  logic [31:0] barrier_count;
  logic [31:0] barrier_longest;

  // frame start, overrun and frame end run on the free clock so that a pulse in a stall is kept
  logic        start_seen;
  logic        held;
  logic        overrun_pending;
  logic        done_seen;
  logic [31:0] frame_count;
  logic [31:0] frame_measured;
  logic        consume;
  logic        take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      held <= 1'b0;
      overrun_pending <= 1'b0;
      done_seen <= 1'b0;
      frame_count <= '0;
      frame_measured <= '0;
    end else begin
      start_seen <= frame_start;
      held <= (held & ~(consume & ~stall)) | start_seen;
      overrun_pending <= (start_seen & held & ~(consume & ~stall)) | (overrun_pending & stall);
      done_seen <= est_frame_done | (done_seen & stall);
      if (take && !stall)
        frame_count <= '0;
      else
        frame_count <= frame_count + 32'd1;
      if (est_frame_done)
        frame_measured <= frame_count + 32'd1;
    end
  end

  assign ev_start_overrun = overrun_pending;
  assign start_pending = held;

  // Only the shifts of a slope word are read here, the broadcast takes the weights.
  logic unused_word_bits;

  assign unused_word_bits = ^{weight_rdata[WEIGHT_WORD_WIDTH-1:30], weight_rdata[17:0]};

  // slot of the current state
  logic [WEIGHT_ADDRESS_WIDTH-1:0] slot_raddr;
  logic                            slot_ren;
  logic [1:0]                      slot_mode;
  logic [1:0]                      slot_layer;
  logic [3:0]                      slot_stencil;
  logic [TAP_CONTROL_WIDTH-1:0]    slot_control;
  logic [BANK_ADDRESS_WIDTH-1:0]   slot_addr;
  logic                            slot_ce;
  logic                            slot_we;
  logic                            slot_capture;
  logic                            slot_row_last;

  logic [1:0]  out_layer;
  logic        out_row;
  logic [3:0]  previous_group;
  logic [2:0]  previous_slot;
  logic [6:0]  slope_word;
  logic [4:0]  fill_index;
  logic [2:0]  fill_pair;
  logic [2:0]  fill_column;
  logic [1:0]  lane;
  logic [5:0]  column;
  logic [7:0]  b_read_count;
  logic [5:0]  b_write_point;

  assign out_layer = row_slot[2:1];
  assign out_row = row_slot[0];
  assign previous_group = (row_slot == 3'd0) ? group - 4'd1 : group;
  assign previous_slot = (row_slot == 3'd0) ? 3'd5 : row_slot - 3'd1;
  assign slope_word = 7'(SLOPE_WORD_BASE) + 7'(6 * layer) + 7'(sensor);
  assign b_read_count = b_count - 8'(B_WRITE_FIRST);
  assign b_write_point = 6'((b_count - 8'(B_WRITE_FIRST + WRITE_DELAY)) >> 1);

  always_comb begin
    slot_raddr = '0;
    slot_ren = 1'b0;
    slot_mode = BCAST_NONE;
    slot_layer = out_layer;
    slot_stencil = '0;
    slot_control = '0;
    slot_addr = '0;
    slot_ce = 1'b0;
    slot_we = 1'b0;
    slot_capture = 1'b0;
    slot_row_last = 1'b0;
    fill_index = '0;
    fill_pair = '0;
    fill_column = '0;
    lane = '0;
    column = '0;
    slot_control[TC_START] = (iteration == 4'd0);
    slot_control[TC_COLD] = cold;

    case (phase)
      PHASE_STENCIL: begin
        slot_raddr = 7'(STENCIL_BASE) + 7'(count);
        slot_ren = 1'b1;
        slot_mode = BCAST_STENCIL;
        slot_stencil = count[3:0];
        slot_control[TC_SUM_CLEAR] = (count == 10'd0);
      end

      PHASE_RHS_WORD: begin
        slot_raddr = slope_word;
        slot_ren = (count == 10'd0);
      end

      PHASE_RHS_MULTIPLY: begin
        slot_raddr = slope_word;
        slot_ren = 1'b1;
        slot_mode = BCAST_SLOPE;
        slot_control[TC_RHS] = 1'b1;
        slot_control[TC_QUAD +: 4] = count[3:0];
        slot_control[TC_SUM_FIRST] = (sensor == 3'd0);
        slot_control[TC_SUM_CLEAR] = (count == 10'd15);
      end

      PHASE_FILL: begin
        // clear, columns 0 and 1, shift, columns 2 to LANES + 1, shift
        if (count == 10'd0 || count == 10'd13 || count == 10'd38) begin
          slot_control[TC_OP +: 3] = OP_SHIFT;
        end else if (count <= 10'd37) begin
          if (count <= 10'd12) begin
            fill_index = 5'(count - 10'd1);
            fill_pair = fill_index[3:1];
            fill_column = {2'b00, fill_index[0]};
          end else begin
            fill_index = 5'(count - 10'd14);
            fill_pair = fill_index[4:2];
            fill_column = 3'd2 + {1'b0, fill_index[1:0]};
          end
          column = {3'b000, fill_column};
          slot_addr = {fill_pair[2:1], fill_pair[0], column[4:0]};
          slot_ce = 1'b1;
          slot_control[TC_OP +: 3] = OP_LOAD;
          slot_control[TC_INDEX +: 5] = {fill_pair[2:1], fill_pair[0], 2'(fill_column + 3'd2)};
        end
      end

      PHASE_TAPS: begin
        if (group < 4'(GROUPS)) begin
          slot_raddr = tap;
          slot_ren = 1'b1;
          slot_mode = BCAST_TAP;
          slot_control[TC_MAC] = 1'b1;
          slot_control[TC_FIRST] = (tap == 7'd0);
          slot_control[TC_LAST] = (tap == 7'(TAPS - 1));
          slot_control[TC_ROW] = out_row;
        end

        // write-back of the previous output row
        if ((group != 4'd0 || row_slot != 3'd0) && tap >= 7'(WB_READ_TAP) && tap < 7'(WB_READ_TAP + 2 * LANES)
            && tap[0] == 1'(WB_READ_TAP)) begin
          lane = 2'((tap - 7'(WB_READ_TAP)) >> 1);
          slot_addr = {previous_slot[2:1], previous_slot[0], previous_group[2:0], lane};
          slot_ce = 1'b1;
          slot_control[TC_OP +: 3] = OP_WRITE_BACK;
          slot_control[TC_INDEX +: 5] = {3'b000, lane};
          slot_control[TC_DOT_CLEAR] = (previous_group == 4'd0) && (previous_slot == 3'd0) && (lane == 2'd0);
        end
        if ((group != 4'd0 || row_slot != 3'd0) && tap >= 7'(WB_WRITE_TAP) && tap < 7'(WB_WRITE_TAP + 2 * LANES)
            && tap[0] == 1'(WB_WRITE_TAP)) begin
          lane = 2'((tap - 7'(WB_WRITE_TAP)) >> 1);
          slot_addr = {previous_slot[2:1], previous_slot[0], previous_group[2:0], lane};
          slot_ce = 1'b1;
          slot_we = 1'b1;
        end

        // loads for the next column group
        if (group < 4'(GROUPS) && tap >= 7'(LOAD_TAP) && tap < 7'(LOAD_TAP + 2 * LANES)
            && tap[0] == 1'(LOAD_TAP)) begin
          lane = 2'((tap - 7'(LOAD_TAP)) >> 1);
          column = 6'(LANES) * 6'(group) + 6'(LANES + 2) + 6'(lane);
          if (column < 6'(GRID)) begin
            slot_addr = {out_layer, out_row, column[4:0]};
            slot_ce = 1'b1;
            slot_control[TC_OP +: 3] = OP_LOAD;
            slot_control[TC_INDEX +: 5] = {out_layer, out_row, lane};
          end
        end

        // The shift must land between the window reads of the group's last tap and the next
        // group's first tap, which are one cycle apart.
        if (group < 4'(GROUPS - 1) && row_slot == 3'd5 && tap == 7'(TAPS - 1 - SHIFT_LEAD))
          slot_control[TC_OP +: 3] = OP_SHIFT;
      end

      PHASE_RHS_WAIT, PHASE_RHS_LAST: begin
        if (b_active && b_count >= 8'(B_WRITE_FIRST) && b_count[0] == 1'(B_WRITE_FIRST)
            && b_read_count < 8'(2 * BAND_ROWS * GRID)) begin
          slot_addr = {b_layer, b_read_count[6:1]};
          slot_ce = 1'b1;
          slot_control[TC_OP +: 3] = OP_RHS_WRITE;
          slot_control[TC_INDEX +: 5] = {3'b000, b_read_count[2:1]};
        end
        if (b_active && b_count >= 8'(B_WRITE_FIRST + WRITE_DELAY)
            && b_count[0] == 1'(B_WRITE_FIRST + WRITE_DELAY)) begin
          slot_addr = {b_layer, b_write_point};
          slot_ce = 1'b1;
          slot_we = 1'b1;
        end
      end

      PHASE_UPDATE: begin
        if (count < 10'(ROWS)) begin
          slot_addr = count[7:0];
          slot_ce = 1'b1;
          slot_control[TC_OP +: 3] = OP_UPDATE;
          slot_control[TC_DOT_CLEAR] = (count == 10'd0);
        end
      end

      PHASE_OUTPUT: begin
        if (count[1:0] == 2'd0 && count < 10'(4 * ROWS)) begin
          slot_addr = count[9:2];
          slot_ce = 1'b1;
          slot_control[TC_OP +: 3] = OP_OUTPUT;
        end
        if (count >= 10'(WRITE_DELAY) && count[1:0] == 2'(WRITE_DELAY)) begin
          slot_addr = 8'((count - 10'(WRITE_DELAY)) >> 2);
          slot_ce = 1'b1;
          slot_we = 1'b1;
          slot_capture = 1'b1;
          slot_row_last = (count == 10'(OUTPUT_SLOTS));
        end
      end

      default: begin
      end
    endcase
  end

  // phase changes
  logic       step_now;
  logic [1:0] step_now_op;
  logic       release_now;
  logic       discard_now;
  logic       finish_now;
  logic       b_start;

  assign consume = (phase == PHASE_CLAIM) && !grant;
  assign take = consume && frame_begun;
  assign discard_now = consume && !frame_begun;
  assign finish_now = (phase == PHASE_FINISH) && done_seen;
  assign release_now = (phase == PHASE_RHS_WAIT) && reader_finished && !b_active
                       && (layer == 2'(LAYERS - 1)) && (sensor == 3'(SENSORS - 1));
  assign b_start = ((phase == PHASE_RHS_WORD) && (count == 10'd2) && (layer != 2'd0) && (sensor == 3'd0))
                   || ((phase == PHASE_RHS_MULTIPLY) && (count == 10'd15)
                       && (layer == 2'(LAYERS - 1)) && (sensor == 3'(SENSORS - 1)));

  always_comb begin
    step_now = 1'b0;
    step_now_op = STEP_RR0;
    if (phase == PHASE_TAPS && group == 4'(GROUPS) && tap == 7'(STEP_TAP)) begin
      step_now = 1'b1;
      step_now_op = (iteration == 4'd0) ? STEP_RR0 : STEP_ALPHA;
    end
    if (phase == PHASE_UPDATE && count == 10'(UPDATE_SLOTS)) begin
      step_now = 1'b1;
      step_now_op = STEP_BETA;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (!rst_n) begin
        phase <= PHASE_IDLE;
        count <= '0;
        group <= '0;
        row_slot <= '0;
        tap <= '0;
        layer <= '0;
        sensor <= '0;
        iteration <= '0;
        step_kind <= STEP_RR0;
        cold <= 1'b1;
        warm <= 1'b0;
        reader_finished <= 1'b0;
        b_active <= 1'b0;
        b_count <= '0;
        b_layer <= '0;
        tile_alpha <= '0;
        tile_beta <= '0;
      end else begin
        count <= count + 10'd1;

        if (reader_done)
          reader_finished <= 1'b1;

        // b write-back, beside the next layer's first pass or after the last one
        if (b_start) begin
          b_active <= 1'b1;
          b_count <= '0;
          b_layer <= (phase == PHASE_RHS_WORD) ? layer - 2'd1 : layer;
        end else if (b_active) begin
          b_count <= b_count + 8'd1;
          if (b_count == 8'(B_WRITE_SLOTS))
            b_active <= 1'b0;
        end

        case (phase)
          PHASE_IDLE: begin
            if (held && !grant)
              phase <= PHASE_CLAIM;
          end

          PHASE_CLAIM: begin
            count <= '0;
            if (grant || !frame_begun) begin
              phase <= PHASE_IDLE;
            end else begin
              phase <= PHASE_STENCIL;
              cold <= ~warm;
              layer <= '0;
              sensor <= '0;
              iteration <= '0;
              tile_alpha <= '0;
              tile_beta <= '0;
            end
          end

          PHASE_STENCIL: begin
            if (count == 10'd8) begin
              phase <= PHASE_RHS_WORD;
              count <= '0;
            end
          end

          PHASE_RHS_WORD: begin
            if (count == 10'd2) begin
              phase <= PHASE_RHS_WAIT;
              count <= '0;
              reader_finished <= 1'b0;
            end
          end

          PHASE_RHS_WAIT: begin
            if (reader_finished && !b_active) begin
              phase <= PHASE_RHS_MULTIPLY;
              count <= '0;
            end
          end

          PHASE_RHS_MULTIPLY: begin
            if (count == 10'd15) begin
              count <= '0;
              if (sensor != 3'(SENSORS - 1)) begin
                sensor <= sensor + 3'd1;
                phase <= PHASE_RHS_WORD;
              end else if (layer != 2'(LAYERS - 1)) begin
                sensor <= '0;
                layer <= layer + 2'd1;
                phase <= PHASE_RHS_WORD;
              end else begin
                phase <= PHASE_RHS_LAST;
              end
            end
          end

          PHASE_RHS_LAST: begin
            if (!b_active && count != 10'd0) begin
              phase <= PHASE_FILL;
              count <= '0;
            end
          end

          PHASE_FILL: begin
            if (count == 10'(FILL_SLOTS - 1)) begin
              phase <= PHASE_TAPS;
              count <= '0;
              group <= '0;
              row_slot <= '0;
              tap <= '0;
            end
          end

          PHASE_TAPS: begin
            if (tap == 7'(TAPS - 1)) begin
              tap <= '0;
              if (row_slot == 3'd5) begin
                row_slot <= '0;
                group <= group + 4'd1;
              end else begin
                row_slot <= row_slot + 3'd1;
              end
            end else begin
              tap <= tap + 7'd1;
            end
            if (step_now) begin
              phase <= PHASE_STEP;
              step_kind <= step_now_op;
            end
          end

          PHASE_STEP: begin
            count <= '0;
            if (step_done) begin
              case (step_kind)
                STEP_ALPHA: begin
                  tile_alpha <= step_alpha;
                  phase <= (iteration == 4'(ITERATIONS)) ? PHASE_OUTPUT : PHASE_UPDATE;
                end
                STEP_BETA: begin
                  tile_beta <= step_beta;
                  iteration <= iteration + 4'd1;
                  phase <= PHASE_FILL;
                end
                default: begin
                  iteration <= iteration + 4'd1;
                  phase <= PHASE_FILL;
                end
              endcase
            end
          end

          PHASE_UPDATE: begin
            if (step_now) begin
              phase <= PHASE_STEP;
              step_kind <= step_now_op;
            end
          end

          PHASE_OUTPUT: begin
            if (count == 10'(OUTPUT_SLOTS)) begin
              phase <= PHASE_FINISH;
              count <= '0;
            end
          end

          PHASE_FINISH: begin
            if (done_seen) begin
              phase <= PHASE_IDLE;
              warm <= 1'b1;
            end
          end

          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  // slot registers and the two stages to the banks and the broadcast
  logic [1:0]                    mode_0;
  logic [1:0]                    layer_0;
  logic [3:0]                    stencil_0;
  logic [TAP_CONTROL_WIDTH-1:0]  control_0;
  logic [BANK_ADDRESS_WIDTH-1:0] addr_0;
  logic                          ce_0;
  logic                          we_0;
  logic                          capture_0;
  logic                          row_last_0;
  logic [BANK_ADDRESS_WIDTH-1:0] addr_1;
  logic                          ce_1;
  logic                          we_1;
  logic                          capture_1;
  logic                          row_last_1;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (!rst_n) begin
        weight_raddr <= '0;
        weight_ren <= 1'b0;
        mode_0 <= BCAST_NONE;
        layer_0 <= '0;
        stencil_0 <= '0;
        control_0 <= '0;
        addr_0 <= '0;
        ce_0 <= 1'b0;
        we_0 <= 1'b0;
        capture_0 <= 1'b0;
        row_last_0 <= 1'b0;
        bcast_mode <= BCAST_NONE;
        bcast_layer <= '0;
        bcast_stencil <= '0;
        bcast_control <= '0;
        addr_1 <= '0;
        ce_1 <= 1'b0;
        we_1 <= 1'b0;
        capture_1 <= 1'b0;
        row_last_1 <= 1'b0;
        est_capture <= 1'b0;
        est_row_last <= 1'b0;
      end else begin
        weight_raddr <= slot_raddr;
        weight_ren <= slot_ren;
        mode_0 <= slot_mode;
        layer_0 <= slot_layer;
        stencil_0 <= slot_stencil;
        control_0 <= slot_control;
        addr_0 <= slot_addr;
        ce_0 <= slot_ce;
        we_0 <= slot_we;
        capture_0 <= slot_capture;
        row_last_0 <= slot_row_last;
        bcast_mode <= mode_0;
        bcast_layer <= layer_0;
        bcast_stencil <= stencil_0;
        bcast_control <= control_0;
        addr_1 <= addr_0;
        ce_1 <= ce_0;
        we_1 <= we_0;
        capture_1 <= capture_0;
        row_last_1 <= row_last_0;
        est_capture <= capture_1;
        est_row_last <= row_last_1;
      end
    end
  end

  // bank stage
  // Every bank wrapper keeps a copy of this stage beside its macro, loaded from
  // bank_*_next, so the hub sends the value that the stage takes at the next edge.
  logic [BANK_ADDRESS_WIDTH-1:0] bank_addr;
  logic                          bank_ce;
  logic                          bank_we;

  always_comb begin
    if (bank_stall) begin
      bank_addr_next = bank_addr;
      bank_ce_next = bank_ce;
      bank_we_next = bank_we;
    end else if (!rst_n) begin
      bank_addr_next = '0;
      bank_ce_next = 1'b0;
      bank_we_next = 1'b0;
    end else begin
      bank_addr_next = addr_1;
      bank_ce_next = ce_1;
      bank_we_next = we_1;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= bank_addr_next;
    bank_ce <= bank_ce_next;
    bank_we <= bank_we_next;
  end

  // reader, step and frame pulses
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (!rst_n) begin
        reader_start <= 1'b0;
        reader_sensor <= '0;
        reader_oy <= '0;
        reader_ox <= '0;
        step_go <= 1'b0;
        step_op <= STEP_RR0;
        frame_take <= 1'b0;
        frame_release <= 1'b0;
        ev_start_discarded <= 1'b0;
        idle <= 1'b1;
        frame_end <= 1'b0;
      end else begin
        reader_start <= (phase == PHASE_RHS_WORD) && (count == 10'd2);
        if ((phase == PHASE_RHS_WORD) && (count == 10'd2)) begin
          reader_sensor <= sensor;
          reader_oy <= weight_rdata[23:18];
          reader_ox <= weight_rdata[29:24];
        end
        step_go <= step_now;
        if (step_now)
          step_op <= step_now_op;
        frame_take <= take;
        frame_release <= release_now;
        ev_start_discarded <= discard_now;
        idle <= ((phase == PHASE_IDLE) && !(held && !grant)) || ((phase == PHASE_CLAIM) && !take) || finish_now;
        frame_end <= finish_now;
      end
    end
  end

  // measurements
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (!rst_n) begin
        iteration_count <= '0;
        iteration_longest <= '0;
        barrier_count <= '0;
        barrier_longest <= '0;
        frame_cycles <= '0;
        iteration_cycles <= '0;
        barrier_cycles <= '0;
      end else begin
        iteration_count <= iteration_count + 32'd1;
        barrier_count <= barrier_count + 32'd1;
        if (take) begin
          iteration_longest <= '0;
          barrier_longest <= '0;
        end
        if (phase == PHASE_FILL && count == 10'd0) begin
          iteration_count <= 32'd1;
          if (iteration != 4'd0 && iteration_count > iteration_longest)
            iteration_longest <= iteration_count;
        end
        if (step_now)
          barrier_count <= '0;
        if (phase == PHASE_STEP && step_done && barrier_count + 32'(STEP_STAGES) > barrier_longest)
          barrier_longest <= barrier_count + 32'(STEP_STAGES);
        if (finish_now) begin
          frame_cycles <= frame_measured;
          iteration_cycles <= iteration_longest;
          barrier_cycles <= barrier_longest;
        end
      end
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

  // A barrier runs from step_go to the cycle the new step size is at the tiles' inputs.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (phase == PHASE_STEP) |-> (barrier_count + 32'(STEP_STAGES) <= 32'(BARRIER_LIMIT)))
    else $error("barrier longer than %0d cycles", BARRIER_LIMIT);
`endif

endmodule
