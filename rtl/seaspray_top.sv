// SEASPRAY-CGR top level
//
// The sequencer drives sixteen tiles in lockstep through one broadcast register,
// one shared bank address and the stall register. Each tile works on its own bank
// beside it and trades updated rows with its two neighbours over the halo ports.
// The slope path, estimate output, step unit and AHB-Lite side sit around them.
module seaspray_top
  import seaspray_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // slope stream
  input  logic                   slope_valid,
  output logic                   slope_ready,
  input  logic [63:0]            slope_data,
  input  logic                   slope_last,

  // estimate stream
  output logic                   est_valid,
  input  logic                   est_ready,
  output logic [95:0]            est_data,
  output logic                   est_last,

  // frame control
  input  logic                   frame_start,
  output logic                   frame_done,

  // AHB-Lite slave
  input  logic                   hsel,
  input  logic [31:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst_hub_n;
  logic write_block;

  // stall and bank port
  logic                          stall;
  logic                          slope_stall;
  logic                          bridge_stall_req;
  logic                          slope_stall_req;
  logic                          est_stall_req;
  logic [BANK_ADDRESS_WIDTH-1:0] bank_addr_next;
  logic                          bank_ce_next;
  logic                          bank_we_next;
  logic [BANK_WIDTH-1:0]         bank_rd_data [TILES];
  logic [BANK_WIDTH-1:0]         bank_wr_data [TILES];
  logic [TILES-1:0][31:0]        bank_bridge_rdata;
  logic [BANK_ADDRESS_WIDTH-1:0] bridge_addr;
  logic [TILES-1:0]              bridge_ce;
  logic                          bridge_we;
  logic [1:0]                    bridge_word;
  logic [31:0]                   bridge_wdata;

  // weight memory
  logic [WEIGHT_ADDRESS_WIDTH-1:0] weight_raddr;
  logic                            weight_ren;
  logic [WEIGHT_WORD_WIDTH-1:0]    weight_rdata;
  logic                            weight_wen;
  logic [WEIGHT_ADDRESS_WIDTH-1:0] weight_waddr;
  logic [WEIGHT_WORD_WIDTH-1:0]    weight_wdata;
  logic [WEIGHT_WORD_WIDTH-1:0]    weight_wmask;

  // broadcast
  logic [1:0]                    bcast_mode;
  logic [1:0]                    bcast_layer;
  logic [3:0]                    bcast_stencil;
  logic [TAP_CONTROL_WIDTH-1:0]  bcast_control;
  logic [TAP_WEIGHT_WIDTH-1:0]   tap_weight;
  logic [TAP_SOURCE_WIDTH-1:0]   tap_source;
  logic [TAP_CONTROL_WIDTH-1:0]  tap_control;

  // step sizes and dot products
  logic                          step_go;
  logic [1:0]                    step_op;
  logic                          step_done;
  logic [STEP_WIDTH-1:0]         step_alpha;
  logic [STEP_WIDTH-1:0]         step_beta;
  logic [STEP_WIDTH-1:0]         tile_alpha;
  logic [STEP_WIDTH-1:0]         tile_beta;
  logic [TILES-1:0][DOT_WIDTH-1:0] dot_sum;
  logic [TILES-1:0][DOT_WIDTH-1:0] band_dot;
  logic [TILES-1:0][STEP_WIDTH-1:0] band_alpha;
  logic [TILES-1:0][STEP_WIDTH-1:0] band_beta;
  logic [TILES-1:0][VECTOR_WIDTH-1:0] band_x;

  // halo
  logic [VECTOR_WIDTH-1:0]       halo_out [TILES];
  logic [VECTOR_WIDTH-1:0]       halo_north [TILES];
  logic [VECTOR_WIDTH-1:0]       halo_south [TILES];

  // slope path
  logic                          reader_start;
  logic [2:0]                    reader_sensor;
  logic [5:0]                    reader_oy;
  logic [5:0]                    reader_ox;
  logic                          reader_done;
  logic                          frame_begun;
  logic                          frame_take;
  logic                          frame_release;
  logic                          run_half;
  logic [8:0]                    run_words;
  logic                          run_complete;
  logic [3:0]                    slope_read_ce;
  logic [3:0]                    slope_read_take;
  logic [7:0]                    slope_read_addr_even;
  logic [7:0]                    slope_read_addr_odd;
  logic [3:0][SLOPE_WORD_WIDTH-1:0] slope_read_data;
  logic [3:0]                    slope_write_valid;
  logic [7:0]                    slope_write_addr;
  logic [SLOPE_WORD_WIDTH-1:0]   slope_write_data;
  logic [3:0]                    slope_write_ready;
  logic                          rhs_valid;
  logic                          rhs_axis;
  logic [6:0]                    rhs_row;
  logic [1:0]                    rhs_block;
  logic [RHS_WIDTH-1:0]          rhs_data;

  // estimate path
  logic                          est_capture;
  logic                          est_row_last;
  logic                          est_frame_done;
  logic [TILES-1:0][VECTOR_WIDTH-1:0] est_x;

  // control and status
  logic                          grant;
  logic                          idle;
  logic                          start_pending;
  logic                          warm;
  logic                          ev_start_discarded;
  logic                          ev_start_overrun;
  logic                          ev_step_saturated;
  logic                          ev_slope_last_early;
  logic                          ev_slope_last_late;
  logic                          frame_end;
  logic [31:0]                   frame_cycles;
  logic [31:0]                   iteration_cycles;
  logic [31:0]                   barrier_cycles;
  logic                          access_start;
  logic                          access_write;
  logic [3:0]                    access_bank;
  logic [BANK_ADDRESS_WIDTH-1:0] access_row;
  logic [1:0]                    access_word;
  logic [31:0]                   access_wdata;
  logic                          access_done;
  logic [31:0]                   access_rdata;
  logic                          grant_request;
  logic                          channel_request;
  logic [47:0]                   channel_command;
  logic                          channel_acknowledge;
  logic [169:0]                  channel_response;
  logic                          compute_ready;

  // Scan: the tiles' chains are joined here, so that stitching in the layout leaves the
  // tiles' pins as the RTL has them. Ports 0 to 12 start with both chains of tiles 0 to
  // 12, port 13 with both of tile 13 and the first of tile 14, port 14 with the second of
  // tile 14 and both of tile 15. The top's own clk flops follow the last tile chain of
  // ports 0 to 12 in the layout, and the hclk flops make port 15's chain, so the scan_out
  // ports stay tied until the layout drives them.
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_in [16];
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out [16];
  logic                        unused_scan;

  assign scan_out = '0;
  assign tile_scan_in[0][0] = scan_in[0];
  assign tile_scan_in[0][1] = tile_scan_out[0][0];
  assign tile_scan_in[1][0] = scan_in[1];
  assign tile_scan_in[1][1] = tile_scan_out[1][0];
  assign tile_scan_in[2][0] = scan_in[2];
  assign tile_scan_in[2][1] = tile_scan_out[2][0];
  assign tile_scan_in[3][0] = scan_in[3];
  assign tile_scan_in[3][1] = tile_scan_out[3][0];
  assign tile_scan_in[4][0] = scan_in[4];
  assign tile_scan_in[4][1] = tile_scan_out[4][0];
  assign tile_scan_in[5][0] = scan_in[5];
  assign tile_scan_in[5][1] = tile_scan_out[5][0];
  assign tile_scan_in[6][0] = scan_in[6];
  assign tile_scan_in[6][1] = tile_scan_out[6][0];
  assign tile_scan_in[7][0] = scan_in[7];
  assign tile_scan_in[7][1] = tile_scan_out[7][0];
  assign tile_scan_in[8][0] = scan_in[8];
  assign tile_scan_in[8][1] = tile_scan_out[8][0];
  assign tile_scan_in[9][0] = scan_in[9];
  assign tile_scan_in[9][1] = tile_scan_out[9][0];
  assign tile_scan_in[10][0] = scan_in[10];
  assign tile_scan_in[10][1] = tile_scan_out[10][0];
  assign tile_scan_in[11][0] = scan_in[11];
  assign tile_scan_in[11][1] = tile_scan_out[11][0];
  assign tile_scan_in[12][0] = scan_in[12];
  assign tile_scan_in[12][1] = tile_scan_out[12][0];
  assign tile_scan_in[13][0] = scan_in[13];
  assign tile_scan_in[13][1] = tile_scan_out[13][0];
  assign tile_scan_in[14][0] = tile_scan_out[13][1];
  assign tile_scan_in[14][1] = scan_in[14];
  assign tile_scan_in[15][0] = tile_scan_out[14][1];
  assign tile_scan_in[15][1] = tile_scan_out[15][0];
  assign unused_scan = ^{scan_in[15], tile_scan_out[0][1], tile_scan_out[1][1], tile_scan_out[2][1], tile_scan_out[3][1], tile_scan_out[4][1], tile_scan_out[5][1], tile_scan_out[6][1], tile_scan_out[7][1], tile_scan_out[8][1], tile_scan_out[9][1], tile_scan_out[10][1], tile_scan_out[11][1], tile_scan_out[12][1], tile_scan_out[14][0], tile_scan_out[15][1]};

  // compute reset pipeline
  seaspray_reset_pipeline u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_hub_n   (rst_hub_n),
    .write_block (write_block)
  );

  // hub
  seaspray_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_hub_n),
    .bridge_stall_req   (bridge_stall_req),
    .slope_stall_req    (slope_stall_req),
    .est_stall_req      (est_stall_req),
    .stall              (stall),
    .bank_addr_next     (bank_addr_next),
    .bank_ce_next       (bank_ce_next),
    .bank_we_next       (bank_we_next),
    .weight_raddr       (weight_raddr),
    .weight_ren         (weight_ren),
    .weight_rdata       (weight_rdata),
    .bcast_mode         (bcast_mode),
    .bcast_layer        (bcast_layer),
    .bcast_stencil      (bcast_stencil),
    .bcast_control      (bcast_control),
    .tile_alpha         (tile_alpha),
    .tile_beta          (tile_beta),
    .reader_start       (reader_start),
    .reader_sensor      (reader_sensor),
    .reader_oy          (reader_oy),
    .reader_ox          (reader_ox),
    .reader_done        (reader_done),
    .step_go            (step_go),
    .step_op            (step_op),
    .step_done          (step_done),
    .step_alpha         (step_alpha),
    .step_beta          (step_beta),
    .est_capture        (est_capture),
    .est_row_last       (est_row_last),
    .est_frame_done     (est_frame_done),
    .frame_start        (frame_start),
    .frame_begun        (frame_begun),
    .frame_take         (frame_take),
    .frame_release      (frame_release),
    .grant              (grant),
    .idle               (idle),
    .ev_start_discarded (ev_start_discarded),
    .ev_start_overrun   (ev_start_overrun),
    .start_pending      (start_pending),
    .warm               (warm),
    .frame_end          (frame_end),
    .frame_cycles       (frame_cycles),
    .iteration_cycles   (iteration_cycles),
    .barrier_cycles     (barrier_cycles)
  );

  seaspray_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (rst_hub_n),
    .stall         (stall),
    .weight_rdata  (weight_rdata),
    .bcast_mode    (bcast_mode),
    .bcast_layer   (bcast_layer),
    .bcast_stencil (bcast_stencil),
    .bcast_control (bcast_control),
    .tap_weight    (tap_weight),
    .tap_source    (tap_source),
    .tap_control   (tap_control)
  );

  seaspray_weight_ram u_weights (
    .clk          (clk),
    .stall        (stall),
    .weight_raddr (weight_raddr),
    .weight_ren   (weight_ren),
    .weight_rdata (weight_rdata),
    .hclk         (hclk),
    .weight_wen   (weight_wen),
    .weight_waddr (weight_waddr),
    .weight_wdata (weight_wdata),
    .weight_wmask (weight_wmask)
  );

  seaspray_step u_step (
    .clk               (clk),
    .rst_n             (rst_hub_n),
    .stall             (stall),
    .step_go           (step_go),
    .step_op           (step_op),
    .dot_sum           (band_dot),
    .step_done         (step_done),
    .step_alpha        (step_alpha),
    .step_beta         (step_beta),
    .ev_step_saturated (ev_step_saturated)
  );

  // AHB-Lite side and its crossing
  seaspray_ahb_slave u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .hsel                (hsel),
    .haddr               (haddr),
    .hburst              (hburst),
    .hprot               (hprot),
    .hmastlock           (hmastlock),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hready),
    .hwdata              (hwdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .weight_wen          (weight_wen),
    .weight_waddr        (weight_waddr),
    .weight_wdata        (weight_wdata),
    .weight_wmask        (weight_wmask),
    .grant_request       (grant_request),
    .channel_request     (channel_request),
    .channel_command     (channel_command),
    .channel_acknowledge (channel_acknowledge),
    .channel_response    (channel_response),
    .compute_ready       (compute_ready)
  );

  seaspray_control u_control (
    .clk                 (clk),
    .rst_n               (rst_hub_n),
    .write_block         (write_block),
    .stall               (stall),
    .idle                (idle),
    .grant               (grant),
    .start_pending       (start_pending),
    .warm                (warm),
    .ev_start_discarded  (ev_start_discarded),
    .ev_start_overrun    (ev_start_overrun),
    .frame_end           (frame_end),
    .frame_cycles        (frame_cycles),
    .iteration_cycles    (iteration_cycles),
    .barrier_cycles      (barrier_cycles),
    .ev_step_saturated   (ev_step_saturated),
    .ev_slope_last_early (ev_slope_last_early),
    .ev_slope_last_late  (ev_slope_last_late),
    .access_start        (access_start),
    .access_write        (access_write),
    .access_bank         (access_bank),
    .access_row          (access_row),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .grant_request       (grant_request),
    .channel_request     (channel_request),
    .channel_command     (channel_command),
    .channel_acknowledge (channel_acknowledge),
    .channel_response    (channel_response),
    .compute_ready       (compute_ready)
  );

  seaspray_bank_bridge u_bridge (
    .clk              (clk),
    .rst_n            (rst_hub_n),
    .stall            (stall),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_bank      (access_bank),
    .access_row       (access_row),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .bridge_stall_req (bridge_stall_req),
    .bridge_addr      (bridge_addr),
    .bridge_ce        (bridge_ce),
    .bridge_we        (bridge_we),
    .bridge_word      (bridge_word),
    .bridge_wdata     (bridge_wdata),
    .bank_rdata       (bank_bridge_rdata)
  );

  // slope path
  seaspray_slope_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (rst_hub_n),
    .stall               (slope_stall),
    .slope_valid         (slope_valid),
    .slope_ready         (slope_ready),
    .slope_data          (slope_data),
    .slope_last          (slope_last),
    .frame_begun         (frame_begun),
    .frame_take          (frame_take),
    .frame_release       (frame_release),
    .run_half            (run_half),
    .run_words           (run_words),
    .run_complete        (run_complete),
    .ev_slope_last_early (ev_slope_last_early),
    .ev_slope_last_late  (ev_slope_last_late),
    .write_valid         (slope_write_valid),
    .write_addr          (slope_write_addr),
    .write_data          (slope_write_data),
    .write_ready         (slope_write_ready)
  );

  seaspray_slope_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_hub_n),
    .stall            (stall),
    .bridge_stall_req (bridge_stall_req),
    .est_stall_req    (est_stall_req),
    .slope_stall      (slope_stall),
    .reader_start     (reader_start),
    .reader_sensor    (reader_sensor),
    .reader_oy        (reader_oy),
    .reader_ox        (reader_ox),
    .reader_done      (reader_done),
    .slope_stall_req  (slope_stall_req),
    .run_half         (run_half),
    .run_words        (run_words),
    .run_complete     (run_complete),
    .read_ce          (slope_read_ce),
    .read_addr_even   (slope_read_addr_even),
    .read_addr_odd    (slope_read_addr_odd),
    .read_take        (slope_read_take),
    .read_data        (slope_read_data),
    .rhs_valid        (rhs_valid),
    .rhs_axis         (rhs_axis),
    .rhs_row          (rhs_row),
    .rhs_block        (rhs_block),
    .rhs_data         (rhs_data)
  );

  seaspray_slope_ram u_slope_0 (
    .clk           (clk),
    .rst_n         (rst_hub_n),
    .stall         (slope_stall),
    .reader_ce     (slope_read_ce[0]),
    .reader_addr   (slope_read_addr_even),
    .reader_take   (slope_read_take[0]),
    .reader_rdata  (slope_read_data[0]),
    .ingress_we    (slope_write_valid[0]),
    .ingress_addr  (slope_write_addr),
    .ingress_wdata (slope_write_data),
    .ingress_ready (slope_write_ready[0])
  );

  seaspray_slope_ram u_slope_1 (
    .clk           (clk),
    .rst_n         (rst_hub_n),
    .stall         (slope_stall),
    .reader_ce     (slope_read_ce[1]),
    .reader_addr   (slope_read_addr_odd),
    .reader_take   (slope_read_take[1]),
    .reader_rdata  (slope_read_data[1]),
    .ingress_we    (slope_write_valid[1]),
    .ingress_addr  (slope_write_addr),
    .ingress_wdata (slope_write_data),
    .ingress_ready (slope_write_ready[1])
  );

  seaspray_slope_ram u_slope_2 (
    .clk           (clk),
    .rst_n         (rst_hub_n),
    .stall         (slope_stall),
    .reader_ce     (slope_read_ce[2]),
    .reader_addr   (slope_read_addr_even),
    .reader_take   (slope_read_take[2]),
    .reader_rdata  (slope_read_data[2]),
    .ingress_we    (slope_write_valid[2]),
    .ingress_addr  (slope_write_addr),
    .ingress_wdata (slope_write_data),
    .ingress_ready (slope_write_ready[2])
  );

  seaspray_slope_ram u_slope_3 (
    .clk           (clk),
    .rst_n         (rst_hub_n),
    .stall         (slope_stall),
    .reader_ce     (slope_read_ce[3]),
    .reader_addr   (slope_read_addr_odd),
    .reader_take   (slope_read_take[3]),
    .reader_rdata  (slope_read_data[3]),
    .ingress_we    (slope_write_valid[3]),
    .ingress_addr  (slope_write_addr),
    .ingress_wdata (slope_write_data),
    .ingress_ready (slope_write_ready[3])
  );

  // estimate output
  seaspray_estimate_out u_estimate (
    .clk            (clk),
    .rst_n          (rst_hub_n),
    .stall          (stall),
    .est_capture    (est_capture),
    .est_row_last   (est_row_last),
    .est_x          (est_x),
    .est_stall_req  (est_stall_req),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_last       (est_last),
    .est_frame_done (est_frame_done),
    .frame_done     (frame_done)
  );

  // Band k's neighbours are bands k-1 (north) and k+1 (south); the grid's edges read zero.
  always_comb begin
    for (int band = 0; band < TILES; band++) begin
      halo_north[band] = (band == 0) ? '0 : halo_out[band - 1];
      halo_south[band] = (band == TILES - 1) ? '0 : halo_out[band + 1];
    end
  end

  // Band registers
  // Each band has its own copy of the step sizes on their way out to its tile, of its partial
  // dot product on its way back to the hub, and two of its x field on the way to the estimate
  // output at the east edge, which is the longest way and starts late in the tile's cycle. So
  // these ways across the die take cycles of their own. The copies sit in no unit, which leaves
  // the placer free to put each between its two ends. They load every cycle and have no reset:
  // the step sizes are reset at the hub, and the sums and rows are taken only when valid.
  always_ff @(posedge clk) begin
    for (int band = 0; band < TILES; band++) begin
      band_alpha[band] <= tile_alpha;
      band_beta[band] <= tile_beta;
      band_dot[band] <= dot_sum[band];
      band_x[band] <= bank_wr_data[band][VECTOR_WIDTH-1:0];
      est_x[band] <= band_x[band];
    end
  end


  // banks
  seaspray_bank_ram u_bank_00 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[0]),
    .tile_rdata   (bank_rd_data[0]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[0]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[0])
  );

  seaspray_bank_ram u_bank_01 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[1]),
    .tile_rdata   (bank_rd_data[1]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[1]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[1])
  );

  seaspray_bank_ram u_bank_02 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[2]),
    .tile_rdata   (bank_rd_data[2]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[2]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[2])
  );

  seaspray_bank_ram u_bank_03 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[3]),
    .tile_rdata   (bank_rd_data[3]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[3]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[3])
  );

  seaspray_bank_ram u_bank_04 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[4]),
    .tile_rdata   (bank_rd_data[4]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[4]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[4])
  );

  seaspray_bank_ram u_bank_05 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[5]),
    .tile_rdata   (bank_rd_data[5]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[5]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[5])
  );

  seaspray_bank_ram u_bank_06 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[6]),
    .tile_rdata   (bank_rd_data[6]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[6]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[6])
  );

  seaspray_bank_ram u_bank_07 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[7]),
    .tile_rdata   (bank_rd_data[7]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[7]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[7])
  );

  seaspray_bank_ram u_bank_08 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[8]),
    .tile_rdata   (bank_rd_data[8]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[8]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[8])
  );

  seaspray_bank_ram u_bank_09 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[9]),
    .tile_rdata   (bank_rd_data[9]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[9]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[9])
  );

  seaspray_bank_ram u_bank_10 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[10]),
    .tile_rdata   (bank_rd_data[10]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[10]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[10])
  );

  seaspray_bank_ram u_bank_11 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[11]),
    .tile_rdata   (bank_rd_data[11]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[11]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[11])
  );

  seaspray_bank_ram u_bank_12 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[12]),
    .tile_rdata   (bank_rd_data[12]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[12]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[12])
  );

  seaspray_bank_ram u_bank_13 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[13]),
    .tile_rdata   (bank_rd_data[13]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[13]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[13])
  );

  seaspray_bank_ram u_bank_14 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[14]),
    .tile_rdata   (bank_rd_data[14]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[14]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[14])
  );

  seaspray_bank_ram u_bank_15 (
    .clk          (clk),
    .stall        (stall),
    .write_block  (write_block),
    .seq_addr     (bank_addr_next),
    .seq_ce       (bank_ce_next),
    .seq_we       (bank_we_next),
    .tile_wdata   (bank_wr_data[15]),
    .tile_rdata   (bank_rd_data[15]),
    .bridge_addr  (bridge_addr),
    .bridge_ce    (bridge_ce[15]),
    .bridge_we    (bridge_we),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_rdata (bank_bridge_rdata[15])
  );

  // tiles
  seaspray_tile u_tile_00 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[0]),
    .scan_out     (tile_scan_out[0]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[0]),
    .step_beta    (band_beta[0]),
    .bank_rd_data (bank_rd_data[0]),
    .bank_wr_data (bank_wr_data[0]),
    .halo_out_data (halo_out[0]),
    .halo_n_data  (halo_north[0]),
    .halo_s_data  (halo_south[0]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd0),
    .dot_sum      (dot_sum[0])
  );

  seaspray_tile u_tile_01 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[1]),
    .scan_out     (tile_scan_out[1]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[1]),
    .step_beta    (band_beta[1]),
    .bank_rd_data (bank_rd_data[1]),
    .bank_wr_data (bank_wr_data[1]),
    .halo_out_data (halo_out[1]),
    .halo_n_data  (halo_north[1]),
    .halo_s_data  (halo_south[1]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd1),
    .dot_sum      (dot_sum[1])
  );

  seaspray_tile u_tile_02 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[2]),
    .scan_out     (tile_scan_out[2]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[2]),
    .step_beta    (band_beta[2]),
    .bank_rd_data (bank_rd_data[2]),
    .bank_wr_data (bank_wr_data[2]),
    .halo_out_data (halo_out[2]),
    .halo_n_data  (halo_north[2]),
    .halo_s_data  (halo_south[2]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd2),
    .dot_sum      (dot_sum[2])
  );

  seaspray_tile u_tile_03 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[3]),
    .scan_out     (tile_scan_out[3]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[3]),
    .step_beta    (band_beta[3]),
    .bank_rd_data (bank_rd_data[3]),
    .bank_wr_data (bank_wr_data[3]),
    .halo_out_data (halo_out[3]),
    .halo_n_data  (halo_north[3]),
    .halo_s_data  (halo_south[3]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd3),
    .dot_sum      (dot_sum[3])
  );

  seaspray_tile u_tile_04 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[4]),
    .scan_out     (tile_scan_out[4]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[4]),
    .step_beta    (band_beta[4]),
    .bank_rd_data (bank_rd_data[4]),
    .bank_wr_data (bank_wr_data[4]),
    .halo_out_data (halo_out[4]),
    .halo_n_data  (halo_north[4]),
    .halo_s_data  (halo_south[4]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd4),
    .dot_sum      (dot_sum[4])
  );

  seaspray_tile u_tile_05 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[5]),
    .scan_out     (tile_scan_out[5]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[5]),
    .step_beta    (band_beta[5]),
    .bank_rd_data (bank_rd_data[5]),
    .bank_wr_data (bank_wr_data[5]),
    .halo_out_data (halo_out[5]),
    .halo_n_data  (halo_north[5]),
    .halo_s_data  (halo_south[5]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd5),
    .dot_sum      (dot_sum[5])
  );

  seaspray_tile u_tile_06 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[6]),
    .scan_out     (tile_scan_out[6]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[6]),
    .step_beta    (band_beta[6]),
    .bank_rd_data (bank_rd_data[6]),
    .bank_wr_data (bank_wr_data[6]),
    .halo_out_data (halo_out[6]),
    .halo_n_data  (halo_north[6]),
    .halo_s_data  (halo_south[6]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd6),
    .dot_sum      (dot_sum[6])
  );

  seaspray_tile u_tile_07 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[7]),
    .scan_out     (tile_scan_out[7]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[7]),
    .step_beta    (band_beta[7]),
    .bank_rd_data (bank_rd_data[7]),
    .bank_wr_data (bank_wr_data[7]),
    .halo_out_data (halo_out[7]),
    .halo_n_data  (halo_north[7]),
    .halo_s_data  (halo_south[7]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd7),
    .dot_sum      (dot_sum[7])
  );

  seaspray_tile u_tile_08 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[8]),
    .scan_out     (tile_scan_out[8]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[8]),
    .step_beta    (band_beta[8]),
    .bank_rd_data (bank_rd_data[8]),
    .bank_wr_data (bank_wr_data[8]),
    .halo_out_data (halo_out[8]),
    .halo_n_data  (halo_north[8]),
    .halo_s_data  (halo_south[8]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd8),
    .dot_sum      (dot_sum[8])
  );

  seaspray_tile u_tile_09 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[9]),
    .scan_out     (tile_scan_out[9]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[9]),
    .step_beta    (band_beta[9]),
    .bank_rd_data (bank_rd_data[9]),
    .bank_wr_data (bank_wr_data[9]),
    .halo_out_data (halo_out[9]),
    .halo_n_data  (halo_north[9]),
    .halo_s_data  (halo_south[9]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd9),
    .dot_sum      (dot_sum[9])
  );

  seaspray_tile u_tile_10 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[10]),
    .scan_out     (tile_scan_out[10]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[10]),
    .step_beta    (band_beta[10]),
    .bank_rd_data (bank_rd_data[10]),
    .bank_wr_data (bank_wr_data[10]),
    .halo_out_data (halo_out[10]),
    .halo_n_data  (halo_north[10]),
    .halo_s_data  (halo_south[10]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd10),
    .dot_sum      (dot_sum[10])
  );

  seaspray_tile u_tile_11 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[11]),
    .scan_out     (tile_scan_out[11]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[11]),
    .step_beta    (band_beta[11]),
    .bank_rd_data (bank_rd_data[11]),
    .bank_wr_data (bank_wr_data[11]),
    .halo_out_data (halo_out[11]),
    .halo_n_data  (halo_north[11]),
    .halo_s_data  (halo_south[11]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd11),
    .dot_sum      (dot_sum[11])
  );

  seaspray_tile u_tile_12 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[12]),
    .scan_out     (tile_scan_out[12]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[12]),
    .step_beta    (band_beta[12]),
    .bank_rd_data (bank_rd_data[12]),
    .bank_wr_data (bank_wr_data[12]),
    .halo_out_data (halo_out[12]),
    .halo_n_data  (halo_north[12]),
    .halo_s_data  (halo_south[12]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd12),
    .dot_sum      (dot_sum[12])
  );

  seaspray_tile u_tile_13 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[13]),
    .scan_out     (tile_scan_out[13]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[13]),
    .step_beta    (band_beta[13]),
    .bank_rd_data (bank_rd_data[13]),
    .bank_wr_data (bank_wr_data[13]),
    .halo_out_data (halo_out[13]),
    .halo_n_data  (halo_north[13]),
    .halo_s_data  (halo_south[13]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd13),
    .dot_sum      (dot_sum[13])
  );

  seaspray_tile u_tile_14 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[14]),
    .scan_out     (tile_scan_out[14]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[14]),
    .step_beta    (band_beta[14]),
    .bank_rd_data (bank_rd_data[14]),
    .bank_wr_data (bank_wr_data[14]),
    .halo_out_data (halo_out[14]),
    .halo_n_data  (halo_north[14]),
    .halo_s_data  (halo_south[14]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd14),
    .dot_sum      (dot_sum[14])
  );

  seaspray_tile u_tile_15 (
    .clk          (clk),
    .rst_n        (rst_hub_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[15]),
    .scan_out     (tile_scan_out[15]),
    .stall        (stall),
    .tap_weight   (tap_weight),
    .tap_source   (tap_source),
    .tap_control  (tap_control),
    .step_alpha   (band_alpha[15]),
    .step_beta    (band_beta[15]),
    .bank_rd_data (bank_rd_data[15]),
    .bank_wr_data (bank_wr_data[15]),
    .halo_out_data (halo_out[15]),
    .halo_n_data  (halo_north[15]),
    .halo_s_data  (halo_south[15]),
    .rhs_valid    (rhs_valid),
    .rhs_axis     (rhs_axis),
    .rhs_row      (rhs_row),
    .rhs_block    (rhs_block),
    .rhs_data     (rhs_data),
    .rhs_band     (4'd15),
    .dot_sum      (dot_sum[15])
  );

`ifndef SYNTHESIS
  // Registers hold any value until the first reset, so the checks start after it.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_hub_n)
      reset_seen <= 1'b1;

  // The reduction takes the partial sums through the band registers, a cycle after step_go,
  // so the tiles must hold them from step_go until the reduction has moved on.
  logic sums_pending;

  always_ff @(posedge clk) begin
    if (!rst_hub_n)
      sums_pending <= 1'b0;
    else if (!stall)
      sums_pending <= step_go;
  end

  partial_sums_held: assert property (@(posedge clk) disable iff (!rst_hub_n || !reset_seen) sums_pending |-> $stable(dot_sum))
    else $error("partial dot products changed before the reduction took them");
`endif

endmodule
