// Vector update and write-back. Every row read from the bank passes the same pipeline: the pending
// update x + alpha p, r - alpha q and then p = r + beta p, each rounded once and masked by the pupil,
// next to the rounding of the lane result (q, or r0 in the starting pass) or of the b sum. The last
// stage merges the fields the operation writes into the row, and the dot product adds p.q or r.r.
module seaspray_tile_update
  import seaspray_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [STEP_WIDTH-1:0]               alpha,
  input  logic [STEP_WIDTH-1:0]               beta,

  // row read from the bank, with its operation
  input  logic [2:0]                          op,
  input  logic [4:0]                          index,
  input  logic                                start,
  input  logic                                cold,
  input  logic                                dot_clear,
  input  logic [BANK_WIDTH-1:0]               row,
  input  logic signed [ACC_WIDTH-1:0]         result [LANES],
  input  logic signed [RHS_SUM_WIDTH-1:0]     b_sum,

  // window load
  output logic [2:0]                          load_op,
  output logic [4:0]                          load_index,
  output logic [VECTOR_WIDTH-1:0]             load_value,

  output logic [BANK_WIDTH-1:0]               write_data,
  output logic [DOT_WIDTH-1:0]                dot_sum
);

  localparam int STAGES = 6;
  localparam int UPDATE_WIDTH = VECTOR_WIDTH + VECTOR_FRACTION + 5;
  localparam int STEP_PRODUCT_WIDTH = VECTOR_WIDTH + STEP_WIDTH;

  // operation pipeline
  logic [2:0] stage_op [1:STAGES];
  logic [4:0] stage_index [1:STAGES];
  logic       stage_start [1:STAGES];
  logic       stage_cold [1:STAGES];
  logic       stage_clear [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_op[stage] <= OP_NONE;
        stage_clear[stage] <= 1'b0;
      end
    end else begin
      stage_op[1] <= op;
      stage_clear[1] <= dot_clear;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_op[stage] <= stage_op[stage-1];
        stage_clear[stage] <= stage_clear[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_index[1] <= index;
    stage_start[1] <= start;
    stage_cold[1] <= cold;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
      stage_start[stage] <= stage_start[stage-1];
      stage_cold[stage] <= stage_cold[stage-1];
    end
  end

  // row fields
  logic [BANK_WIDTH-1:0] stage_row [1:STAGES];

  always_ff @(posedge clk) begin
    stage_row[1] <= row;
    for (int stage = 2; stage <= STAGES; stage++)
      stage_row[stage] <= stage_row[stage-1];
  end

  logic signed [VECTOR_WIDTH-1:0] read_p;
  logic signed [VECTOR_WIDTH-1:0] read_q;
  logic signed [VECTOR_WIDTH-1:0] read_b;
  logic signed [VECTOR_WIDTH-1:0] delayed_x;
  logic signed [VECTOR_WIDTH-1:0] delayed_r;

  assign read_p = row[FIELD_P +: VECTOR_WIDTH];
  assign read_q = row[FIELD_Q +: VECTOR_WIDTH];
  assign read_b = row[FIELD_B +: VECTOR_WIDTH];
  assign delayed_x = stage_row[2][FIELD_X +: VECTOR_WIDTH];
  assign delayed_r = stage_row[2][FIELD_R +: VECTOR_WIDTH];

  // step products, ready in stage 2
  logic signed [STEP_PRODUCT_WIDTH-1:0] alpha_p;
  logic signed [STEP_PRODUCT_WIDTH-1:0] alpha_q;
  logic signed [STEP_PRODUCT_WIDTH-1:0] beta_p;

  seaspray_tile_multiplier #(.A_WIDTH(VECTOR_WIDTH), .B_WIDTH(STEP_WIDTH), .SLICE_WIDTH(6)) u_alpha_p (
    .clk     (clk),
    .a       (read_p),
    .b       (alpha),
    .product (alpha_p)
  );

  seaspray_tile_multiplier #(.A_WIDTH(VECTOR_WIDTH), .B_WIDTH(STEP_WIDTH), .SLICE_WIDTH(6)) u_alpha_q (
    .clk     (clk),
    .a       (read_q),
    .b       (alpha),
    .product (alpha_q)
  );

  seaspray_tile_multiplier #(.A_WIDTH(VECTOR_WIDTH), .B_WIDTH(STEP_WIDTH), .SLICE_WIDTH(6)) u_beta_p (
    .clk     (clk),
    .a       (read_p),
    .b       (beta),
    .product (beta_p)
  );

  // lane result or b sum, rounded in stage 2
  logic signed [ACC_WIDTH-1:0] result_sum;
  logic [VECTOR_WIDTH-1:0]     result_rounded;
  logic [VECTOR_WIDTH-1:0]     result_value [2:STAGES];

  always_ff @(posedge clk) begin
    if (op == OP_RHS_WRITE)
      result_sum <= ACC_WIDTH'(b_sum) <<< 8;
    else if (start)
      result_sum <= (ACC_WIDTH'(read_b) <<< 16) - result[index[$clog2(LANES)-1:0]];
    else
      result_sum <= result[index[$clog2(LANES)-1:0]];
  end

  seaspray_tile_round #(.WIDTH(ACC_WIDTH), .SHIFT(16)) u_round_result (
    .value   (result_sum),
    .rounded (result_rounded)
  );

  always_ff @(posedge clk) begin
    result_value[2] <= stage_row[1][FIELD_PUPIL] ? result_rounded : '0;
    for (int stage = 3; stage <= STAGES; stage++)
      result_value[stage] <= result_value[stage-1];
  end

  // x and r
  logic signed [UPDATE_WIDTH-1:0] x_sum;
  logic signed [UPDATE_WIDTH-1:0] r_sum;
  logic [VECTOR_WIDTH-1:0]        x_rounded;
  logic [VECTOR_WIDTH-1:0]        r_rounded;
  logic signed [STEP_PRODUCT_WIDTH-1:0] beta_p_delayed [3:4];
  logic [VECTOR_WIDTH-1:0]        x_value [4:STAGES];
  logic [VECTOR_WIDTH-1:0]        r_value [4:STAGES];

  always_ff @(posedge clk) begin
    x_sum <= (UPDATE_WIDTH'(delayed_x) <<< VECTOR_FRACTION) + UPDATE_WIDTH'(alpha_p);
    r_sum <= (UPDATE_WIDTH'(delayed_r) <<< VECTOR_FRACTION) - UPDATE_WIDTH'(alpha_q);
    beta_p_delayed[3] <= beta_p;
    beta_p_delayed[4] <= beta_p_delayed[3];
  end

  seaspray_tile_round #(.WIDTH(UPDATE_WIDTH), .SHIFT(VECTOR_FRACTION)) u_round_x (
    .value   (x_sum),
    .rounded (x_rounded)
  );

  seaspray_tile_round #(.WIDTH(UPDATE_WIDTH), .SHIFT(VECTOR_FRACTION)) u_round_r (
    .value   (r_sum),
    .rounded (r_rounded)
  );

  always_ff @(posedge clk) begin
    x_value[4] <= stage_row[3][FIELD_PUPIL] ? x_rounded : '0;
    r_value[4] <= stage_row[3][FIELD_PUPIL] ? r_rounded : '0;
    x_value[5] <= x_value[4];
    r_value[5] <= r_value[4];
    x_value[6] <= (stage_start[5] && stage_cold[5]) ? '0 : x_value[5];
    r_value[6] <= r_value[5];
  end

  // p, from the rounded r
  logic signed [UPDATE_WIDTH-1:0] p_sum;
  logic [VECTOR_WIDTH-1:0]        p_rounded;
  logic [VECTOR_WIDTH-1:0]        p_value;

  always_ff @(posedge clk)
    p_sum <= (UPDATE_WIDTH'($signed(r_value[4])) <<< VECTOR_FRACTION) + UPDATE_WIDTH'(beta_p_delayed[4]);

  seaspray_tile_round #(.WIDTH(UPDATE_WIDTH), .SHIFT(VECTOR_FRACTION)) u_round_p (
    .value   (p_sum),
    .rounded (p_rounded)
  );

  // In the starting pass the window takes x0, so p_value carries it there.
  always_ff @(posedge clk) begin
    if (!rst_n)
      p_value <= '0;
    else if (stage_op[5] == OP_LOAD && stage_start[5])
      p_value <= stage_cold[5] ? '0 : x_value[5];
    else if (stage_op[5] == OP_LOAD || stage_op[5] == OP_WRITE_BACK)
      p_value <= stage_row[5][FIELD_PUPIL] ? p_rounded : '0;
  end

  assign load_op = stage_op[STAGES];
  assign load_index = stage_index[STAGES];
  assign load_value = p_value;

  // merge
  logic [BANK_WIDTH-1:0] row_out;

  assign row_out = stage_row[STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      case (stage_op[STAGES])
        OP_WRITE_BACK:
          if (stage_start[STAGES])
            write_data <= {row_out[BANK_WIDTH-1:FIELD_B], VECTOR_WIDTH'(0), result_value[STAGES],
                           result_value[STAGES], x_value[STAGES]};
          else
            write_data <= {row_out[BANK_WIDTH-1:FIELD_B], result_value[STAGES], p_value, r_value[STAGES],
                           x_value[STAGES]};
        OP_OUTPUT:
          write_data <= {row_out[BANK_WIDTH-1:FIELD_R], x_value[STAGES]};
        OP_RHS_WRITE:
          write_data <= {row_out[BANK_WIDTH-1:FIELD_PUPIL], result_value[STAGES], row_out[FIELD_B-1:0]};
        default:
          write_data <= write_data;
      endcase
    end
  end

  // dot product
  logic signed [VECTOR_WIDTH-1:0]       dot_a;
  logic signed [VECTOR_WIDTH-1:0]       dot_b;
  logic signed [STEP_PRODUCT_WIDTH-1:0] dot_product;
  logic                                 dot_valid [7:9];
  logic                                 dot_first [7:9];

  always_ff @(posedge clk) begin
    if (stage_op[STAGES] == OP_WRITE_BACK) begin
      dot_a <= stage_start[STAGES] ? result_value[STAGES] : p_value;
      dot_b <= result_value[STAGES];
    end else begin
      dot_a <= r_value[STAGES];
      dot_b <= r_value[STAGES];
    end
  end

  seaspray_tile_multiplier #(.A_WIDTH(VECTOR_WIDTH), .B_WIDTH(VECTOR_WIDTH), .SLICE_WIDTH(6)) u_dot (
    .clk     (clk),
    .a       (dot_a),
    .b       (dot_b),
    .product (dot_product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 7; stage <= 9; stage++) begin
        dot_valid[stage] <= 1'b0;
        dot_first[stage] <= 1'b0;
      end
    end else begin
      dot_valid[7] <= (stage_op[STAGES] == OP_WRITE_BACK) || (stage_op[STAGES] == OP_UPDATE);
      dot_valid[8] <= dot_valid[7];
      dot_valid[9] <= dot_valid[8];
      dot_first[7] <= stage_clear[STAGES];
      dot_first[8] <= dot_first[7];
      dot_first[9] <= dot_first[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dot_sum <= '0;
    else if (dot_valid[9])
      dot_sum <= (dot_first[9] ? DOT_WIDTH'(0) : dot_sum) + DOT_WIDTH'(dot_product);
  end

endmodule
