// Right-hand side capture. Beats whose row tag falls on our band are turned into the Fried-geometry
// terms of twelve columns and added into 64 exact sums S, one per point of a layer in our two rows.
// At the end of a pass the lanes multiply S by the sensor weight, and the products are added into
// the 64 exact b sums, which rotate past the lanes one group of LANES points at a time.
module seaspray_tile_rhs
  import seaspray_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [3:0]                          band,

  // slope bus
  input  logic                                rhs_valid,
  input  logic                                rhs_axis,
  input  logic [6:0]                          rhs_row,
  input  logic [1:0]                          rhs_block,
  input  logic [RHS_WIDTH-1:0]                rhs_data,

  // S read for the lanes and clear
  input  logic [3:0]                          quad,
  input  logic                                clear,
  output logic signed [VECTOR_WIDTH-1:0]      quad_value [LANES],

  // b sums
  input  logic                                sum_valid,
  input  logic                                sum_first,
  input  logic signed [PRODUCT_WIDTH-1:0]     product [LANES],
  input  logic                                b_rotate,
  input  logic [$clog2(LANES)-1:0]            b_lane,
  output logic signed [RHS_SUM_WIDTH-1:0]     b_sum
);

  localparam int BLOCK_COLUMNS = RHS_SLOPES - 1;
  localparam int TERM_WIDTH = SLOPE_WIDTH + 1;
  localparam int ENTRIES = BAND_ROWS * GRID / LANES;

  // boundary register
  logic                   beat_valid;
  logic                   beat_axis;
  logic [6:0]             beat_row;
  logic [1:0]             beat_block;
  logic [RHS_WIDTH-1:0]   beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= rhs_valid;
  end

  always_ff @(posedge clk) begin
    beat_axis <= rhs_axis;
    beat_row <= rhs_row;
    beat_block <= rhs_block;
    beat_data <= rhs_data;
  end

  // terms of the beat
  // Row offset 0 is the upper slope row of our first grid row, 1 serves both rows and 2 is the
  // lower slope row of our second grid row. The y slopes of a lower slope row enter negated.
  logic signed [7:0]            offset;
  logic                         accept;
  logic signed [SLOPE_WIDTH-1:0] slope [RHS_SLOPES];
  logic signed [TERM_WIDTH-1:0] term_next [BLOCK_COLUMNS];

  assign offset = $signed({beat_row[6], beat_row}) - $signed({3'b000, band, 1'b0});
  assign accept = beat_valid && (offset >= 0) && (offset <= 2);

  for (genvar index = 0; index < RHS_SLOPES; index++) begin : g_slope
    assign slope[index] = beat_data[index*SLOPE_WIDTH +: SLOPE_WIDTH];
  end

  for (genvar column = 0; column < BLOCK_COLUMNS; column++) begin : g_term
    assign term_next[column] = beat_axis
                               ? TERM_WIDTH'(slope[column]) + TERM_WIDTH'(slope[column+1])
                               : TERM_WIDTH'(slope[column]) - TERM_WIDTH'(slope[column+1]);
  end

  // The block decode is registered one-hot for every column, because it selects and enables all
  // the S sums.
  logic                         write_point [BAND_ROWS][GRID];
  logic [2:0]                   read_block [BAND_ROWS][BLOCK_COLUMNS];
  logic                         negate [BAND_ROWS];
  logic signed [TERM_WIDTH-1:0] term [BLOCK_COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int x = 0; x < GRID; x++) begin
        write_point[0][x] <= 1'b0;
        write_point[1][x] <= 1'b0;
      end
    end else begin
      for (int x = 0; x < GRID; x++) begin
        write_point[0][x] <= accept && (offset <= 1) && (beat_block == 2'(x / BLOCK_COLUMNS));
        write_point[1][x] <= accept && (offset >= 1) && (beat_block == 2'(x / BLOCK_COLUMNS));
      end
    end
  end

  always_ff @(posedge clk) begin
    negate[0] <= beat_axis && (offset == 1);
    negate[1] <= beat_axis && (offset == 2);
    for (int column = 0; column < BLOCK_COLUMNS; column++)
      for (int index = 0; index < 3; index++) begin
        read_block[0][column][index] <= (beat_block == 2'(index));
        read_block[1][column][index] <= (beat_block == 2'(index));
      end
    term <= term_next;
  end

  // S sums
  // One adder per row and block column is shared by the three blocks of a row.
  logic signed [S_WIDTH-1:0] s_sum [BAND_ROWS][GRID];
  logic signed [S_WIDTH-1:0] s_base [BAND_ROWS][BLOCK_COLUMNS];
  logic signed [S_WIDTH-1:0] s_next [BAND_ROWS][BLOCK_COLUMNS];

  for (genvar row = 0; row < BAND_ROWS; row++) begin : g_s_row
    for (genvar column = 0; column < BLOCK_COLUMNS; column++) begin : g_s_adder
      always_comb begin
        s_base[row][column] = '0;
        for (int index = 0; index < 3; index++)
          if (index * BLOCK_COLUMNS + column < GRID)
            s_base[row][column] = s_base[row][column]
                                  | ({S_WIDTH{read_block[row][column][index]}} & s_sum[row][index*BLOCK_COLUMNS+column]);
      end

      assign s_next[row][column] = negate[row]
                                   ? s_base[row][column] - S_WIDTH'(term[column])
                                   : s_base[row][column] + S_WIDTH'(term[column]);
    end

    for (genvar x = 0; x < GRID; x++) begin : g_s_point
      always_ff @(posedge clk) begin
        if (clear)
          s_sum[row][x] <= '0;
        else if (write_point[row][x])
          s_sum[row][x] <= s_next[row][x % BLOCK_COLUMNS];
      end
    end
  end

  // S read, LANES points of one row
  for (genvar lane = 0; lane < LANES; lane++) begin : g_quad
    assign quad_value[lane] = VECTOR_WIDTH'(s_sum[quad[3]][{quad[2:0], 2'(lane)}]);
  end

  // b sums
  // Entry 0 is the group at the lanes. Each product or each group of b reads moves the ring by one
  // entry, so 16 moves bring it back to point 0.
  logic signed [RHS_SUM_WIDTH-1:0] b_entry [ENTRIES][LANES];

  always_ff @(posedge clk) begin
    if (sum_valid || b_rotate) begin
      for (int entry = 0; entry < ENTRIES - 1; entry++)
        b_entry[entry] <= b_entry[entry+1];
      for (int lane = 0; lane < LANES; lane++)
        b_entry[ENTRIES-1][lane] <= ((sum_valid && sum_first) ? RHS_SUM_WIDTH'(0) : b_entry[0][lane])
                                    + (sum_valid ? RHS_SUM_WIDTH'(product[lane]) : RHS_SUM_WIDTH'(0));
    end
  end

  assign b_sum = b_entry[0][b_lane];

endmodule
