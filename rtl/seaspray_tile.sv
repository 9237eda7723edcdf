// Compute tile for one band of two grid rows in all three layers, run in lockstep with the other
// fifteen from the broadcast tap_ word. In an operator pass the lanes apply one tap a cycle to LANES
// points of an output row, reading their operands from the sliding window, while every row read from
// the bank passes the update pipeline and is either placed in the window (and sent to both
// neighbours) or merged and written back. In the right-hand side the slope beats of our band are
// summed and then weighted by the lanes.
module seaspray_tile
  import seaspray_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]    scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]    scan_out,
  input  logic                           stall,

  // broadcast
  input  logic [TAP_WEIGHT_WIDTH-1:0]    tap_weight,
  input  logic [TAP_SOURCE_WIDTH-1:0]    tap_source,
  input  logic [TAP_CONTROL_WIDTH-1:0]   tap_control,
  input  logic [STEP_WIDTH-1:0]          step_alpha,
  input  logic [STEP_WIDTH-1:0]          step_beta,

  // own bank
  input  logic [BANK_WIDTH-1:0]          bank_rd_data,
  output logic [BANK_WIDTH-1:0]          bank_wr_data,

  // neighbours
  output logic [VECTOR_WIDTH-1:0]        halo_out_data,
  input  logic [VECTOR_WIDTH-1:0]        halo_n_data,
  input  logic [VECTOR_WIDTH-1:0]        halo_s_data,

  // slope bus
  input  logic                           rhs_valid,
  input  logic                           rhs_axis,
  input  logic [6:0]                     rhs_row,
  input  logic [1:0]                     rhs_block,
  input  logic [RHS_WIDTH-1:0]           rhs_data,
  input  logic [3:0]                     rhs_band,

  output logic [DOT_WIDTH-1:0]           dot_sum
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SELECTS = LAYERS * WINDOW_ROWS;

  // The chains are stitched in the layout, so scan_in has no load in the RTL.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // reset stage
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // clock gates
  // Every gate is enabled by stall through the one inverter here, so the hub's stall register
  // reaches the gates through wire and buffers only.
  logic run;
  logic test_enable;
  logic clk_control;
  logic clk_window;
  logic clk_lanes;
  logic clk_rhs;
  logic clk_update;

  assign run = ~stall;
  assign test_enable = scan_en | test_mode;

  seaspray_clock_gate u_gate_control (.clk(clk), .enable(run), .test_enable(test_enable), .gated_clk(clk_control));
  seaspray_clock_gate u_gate_window (.clk(clk), .enable(run), .test_enable(test_enable), .gated_clk(clk_window));
  seaspray_clock_gate u_gate_lanes (.clk(clk), .enable(run), .test_enable(test_enable), .gated_clk(clk_lanes));
  seaspray_clock_gate u_gate_rhs (.clk(clk), .enable(run), .test_enable(test_enable), .gated_clk(clk_rhs));
  seaspray_clock_gate u_gate_update (.clk(clk), .enable(run), .test_enable(test_enable), .gated_clk(clk_update));

  // boundary registers
  logic [TAP_WEIGHT_WIDTH-1:0]  weight_t;
  logic [TAP_SOURCE_WIDTH-1:0]  source_t;
  logic [TAP_CONTROL_WIDTH-1:0] control_t;
  logic [BANK_WIDTH-1:0]        row_read;
  logic [STEP_WIDTH-1:0]        alpha;
  logic [STEP_WIDTH-1:0]        beta;

  always_ff @(posedge clk_control) begin
    if (!reset_n)
      control_t <= '0;
    else
      control_t <= tap_control;
  end

  always_ff @(posedge clk_control) begin
    weight_t <= tap_weight;
    source_t <= tap_source;
    row_read <= bank_rd_data;
  end

  always_ff @(posedge clk_control) begin
    if (!reset_n) begin
      alpha <= '0;
      beta <= '0;
    end else begin
      alpha <= step_alpha;
      beta <= step_beta;
    end
  end

  // decode
  logic [1:0]                  source_layer;
  logic [2:0]                  source_row;
  logic [2:0]                  source_column;
  logic [3:0]                  window_row;
  logic [SELECTS-1:0]          select_d;
  logic [4:0]                  column_d;
  logic [TAP_WEIGHT_WIDTH-1:0] weight_d;
  logic                        mac_d;
  logic                        first_d;
  logic                        last_d;
  logic                        rhs_d;
  logic                        sum_first_d;
  logic                        sum_clear_d;
  logic [3:0]                  quad_d;

  assign source_layer = source_t[7:6];
  assign source_row = source_t[5:3];
  assign source_column = source_t[2:0];
  assign window_row = {3'b000, control_t[TC_ROW]} + {1'b0, source_row};

  always_ff @(posedge clk_control) begin
    if (!reset_n) begin
      select_d <= '0;
      column_d <= '0;
      mac_d <= 1'b0;
      rhs_d <= 1'b0;
      sum_clear_d <= 1'b0;
    end else begin
      for (int layer = 0; layer < LAYERS; layer++)
        for (int row = 0; row < WINDOW_ROWS; row++)
          select_d[layer*WINDOW_ROWS+row] <= control_t[TC_MAC] && (source_layer == 2'(layer))
                                             && (window_row == 4'(row));
      for (int column = 0; column < 5; column++)
        column_d[column] <= (source_column == 3'(column));
      mac_d <= control_t[TC_MAC];
      rhs_d <= control_t[TC_RHS];
      sum_clear_d <= control_t[TC_SUM_CLEAR];
    end
  end

  always_ff @(posedge clk_control) begin
    weight_d <= weight_t;
    first_d <= control_t[TC_FIRST];
    last_d <= control_t[TC_LAST];
    sum_first_d <= control_t[TC_SUM_FIRST];
    quad_d <= control_t[TC_QUAD +: 4];
  end

  // row stage, the window's registered row
  logic [VECTOR_WIDTH-1:0]     window_read [LANES+4];
  logic [4:0]                  column_s1;
  logic [TAP_WEIGHT_WIDTH-1:0] weight_s1;
  logic                        mac_s1;
  logic                        first_s1;
  logic                        last_s1;
  logic                        rhs_s1;
  logic                        sum_first_s1;
  logic                        sum_clear_s1;
  logic [3:0]                  quad_s1;

  always_ff @(posedge clk_control) begin
    if (!reset_n) begin
      mac_s1 <= 1'b0;
      rhs_s1 <= 1'b0;
      sum_clear_s1 <= 1'b0;
    end else begin
      mac_s1 <= mac_d;
      rhs_s1 <= rhs_d;
      sum_clear_s1 <= sum_clear_d;
    end
  end

  always_ff @(posedge clk_control) begin
    column_s1 <= column_d;
    weight_s1 <= weight_d;
    first_s1 <= first_d;
    last_s1 <= last_d;
    sum_first_s1 <= sum_first_d;
    quad_s1 <= quad_d;
  end

  // operand stage
  logic signed [VECTOR_WIDTH-1:0]     quad_value [LANES];
  logic signed [VECTOR_WIDTH-1:0]     operand [LANES];
  logic signed [TAP_WEIGHT_WIDTH-1:0] weight_s2;
  logic                               mac_s2;
  logic                               first_s2;
  logic                               last_s2;
  logic                               rhs_s2;
  logic                               sum_first_s2;

  always_ff @(posedge clk_control) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rhs_s1) begin
        operand[lane] <= quad_value[lane];
      end else begin
        operand[lane] <= '0;
        for (int column = 0; column < 5; column++)
          if (column_s1[column])
            operand[lane] <= window_read[lane+column];
      end
    end
  end

  always_ff @(posedge clk_control) begin
    if (!reset_n) begin
      mac_s2 <= 1'b0;
      rhs_s2 <= 1'b0;
    end else begin
      mac_s2 <= mac_s1;
      rhs_s2 <= rhs_s1;
    end
  end

  always_ff @(posedge clk_control) begin
    weight_s2 <= weight_s1;
    first_s2 <= first_s1;
    last_s2 <= last_s1;
    sum_first_s2 <= sum_first_s1;
  end

  // multiplier stages
  logic mac_m [1:2];
  logic rhs_m [1:2];
  logic first_m [1:2];
  logic last_m [1:2];
  logic sum_first_m [1:2];

  always_ff @(posedge clk_control) begin
    if (!reset_n) begin
      mac_m[1] <= 1'b0;
      mac_m[2] <= 1'b0;
      rhs_m[1] <= 1'b0;
      rhs_m[2] <= 1'b0;
    end else begin
      mac_m[1] <= mac_s2;
      mac_m[2] <= mac_m[1];
      rhs_m[1] <= rhs_s2;
      rhs_m[2] <= rhs_m[1];
    end
  end

  always_ff @(posedge clk_control) begin
    first_m[1] <= first_s2;
    first_m[2] <= first_m[1];
    last_m[1] <= last_s2;
    last_m[2] <= last_m[1];
    sum_first_m[1] <= sum_first_s2;
    sum_first_m[2] <= sum_first_m[1];
  end

  // lanes
  logic signed [PRODUCT_WIDTH-1:0] product [LANES];
  logic signed [ACC_WIDTH-1:0]     result [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    seaspray_tile_lane u_lane (
      .clk        (clk_lanes),
      .operand    (operand[lane]),
      .weight     (weight_s2),
      .accumulate (mac_m[2]),
      .first      (first_m[2]),
      .last       (last_m[2]),
      .product    (product[lane]),
      .result     (result[lane])
    );
  end

  // bank row operations
  logic [2:0]                  op_r;
  logic [4:0]                  index_r;
  logic                        start_r;
  logic                        cold_r;
  logic                        dot_clear_r;

  always_ff @(posedge clk_control) begin
    if (!reset_n) begin
      op_r <= OP_NONE;
      dot_clear_r <= 1'b0;
    end else begin
      op_r <= control_t[TC_OP +: 3];
      dot_clear_r <= control_t[TC_DOT_CLEAR];
    end
  end

  always_ff @(posedge clk_control) begin
    index_r <= control_t[TC_INDEX +: 5];
    start_r <= control_t[TC_START];
    cold_r <= control_t[TC_COLD];
  end

  // right-hand side
  logic signed [RHS_SUM_WIDTH-1:0] b_sum;

  seaspray_tile_rhs u_rhs (
    .clk        (clk_rhs),
    .rst_n      (reset_n),
    .band       (rhs_band),
    .rhs_valid  (rhs_valid),
    .rhs_axis   (rhs_axis),
    .rhs_row    (rhs_row),
    .rhs_block  (rhs_block),
    .rhs_data   (rhs_data),
    .quad       (quad_s1),
    .clear      (sum_clear_s1),
    .quad_value (quad_value),
    .sum_valid  (rhs_m[2]),
    .sum_first  (sum_first_m[2]),
    .product    (product),
    .b_rotate   ((op_r == OP_RHS_WRITE) && (index_r[LANE_BITS-1:0] == LANE_BITS'(LANES - 1))),
    .b_lane     (index_r[LANE_BITS-1:0]),
    .b_sum      (b_sum)
  );

  // update and write-back
  logic [2:0]              load_op;
  logic [4:0]              load_index;
  logic [VECTOR_WIDTH-1:0] load_value;

  seaspray_tile_update u_update (
    .clk        (clk_update),
    .rst_n      (reset_n),
    .alpha      (alpha),
    .beta       (beta),
    .op         (op_r),
    .index      (index_r),
    .start      (start_r),
    .cold       (cold_r),
    .dot_clear  (dot_clear_r),
    .row        (row_read),
    .result     (result),
    .b_sum      (b_sum),
    .load_op    (load_op),
    .load_index (load_index),
    .load_value (load_value),
    .write_data (bank_wr_data),
    .dot_sum    (dot_sum)
  );

  assign halo_out_data = load_value;

  // window load stage
  // Our own value waits here for the neighbours' copies, so all three rows are written together.
  logic [2:0]              window_op;
  logic [4:0]              window_index;
  logic [VECTOR_WIDTH-1:0] own_value;
  logic [VECTOR_WIDTH-1:0] north_value;
  logic [VECTOR_WIDTH-1:0] south_value;

  always_ff @(posedge clk_control) begin
    if (!reset_n)
      window_op <= OP_NONE;
    else
      window_op <= load_op;
  end

  always_ff @(posedge clk_control) begin
    window_index <= load_index;
    own_value <= load_value;
    north_value <= halo_n_data;
    south_value <= halo_s_data;
  end

  seaspray_tile_window u_window (
    .clk         (clk_window),
    .shift       (window_op == OP_SHIFT),
    .load        (window_op == OP_LOAD),
    .load_layer  (window_index[4:3]),
    .load_row    (window_index[2]),
    .load_column (window_index[LANE_BITS-1:0]),
    .load_north  (north_value),
    .load_own    (own_value),
    .load_south  (south_value),
    .read_select (select_d),
    .read_row    (window_read)
  );

endmodule
