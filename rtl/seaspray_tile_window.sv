// Operand window: three layers of six rows, sliding along the columns by LANES at a time.
// Rows 0 and 1 come from the northern neighbour, 2 and 3 are our own band and 4 and 5 come from the
// southern neighbour. Columns 0 to LANES + 3 feed the lanes, and the last LANES columns take the
// points of the next column group. A shift moves every column down by LANES and clears the last ones.
module seaspray_tile_window
  import seaspray_pkg::*;
(
  input  logic                             clk,

  // loads and shifts
  input  logic                             shift,
  input  logic                             load,
  input  logic [1:0]                       load_layer,
  input  logic                             load_row,
  input  logic [$clog2(LANES)-1:0]         load_column,
  input  logic [VECTOR_WIDTH-1:0]          load_north,
  input  logic [VECTOR_WIDTH-1:0]          load_own,
  input  logic [VECTOR_WIDTH-1:0]          load_south,

  // row read, one-hot over layer * 6 + row
  input  logic [LAYERS*WINDOW_ROWS-1:0]    read_select,
  output logic [VECTOR_WIDTH-1:0]          read_row [LANES+4]
);

  localparam int USED = LANES + 4;

  logic [VECTOR_WIDTH-1:0] value [LAYERS][WINDOW_ROWS][WINDOW_COLUMNS];
  logic [VECTOR_WIDTH-1:0] load_data [WINDOW_ROWS];

  assign load_data[0] = load_north;
  assign load_data[1] = load_north;
  assign load_data[2] = load_own;
  assign load_data[3] = load_own;
  assign load_data[4] = load_south;
  assign load_data[5] = load_south;

  // storage
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    for (genvar row = 0; row < WINDOW_ROWS; row++) begin : g_row
      for (genvar column = 0; column < WINDOW_COLUMNS; column++) begin : g_column
        if (column < WINDOW_COLUMNS - LANES) begin : g_used
          always_ff @(posedge clk) begin
            if (shift)
              value[layer][row][column] <= value[layer][row][column+LANES];
          end
        end else begin : g_loading
          logic hit;

          assign hit = load && (load_layer == 2'(layer)) && (load_row == row[0])
                       && (load_column == ($clog2(LANES))'(column - (WINDOW_COLUMNS - LANES)));

          always_ff @(posedge clk) begin
            if (shift)
              value[layer][row][column] <= '0;
            else if (hit)
              value[layer][row][column] <= load_data[row];
          end
        end
      end
    end
  end

  // row select
  logic [VECTOR_WIDTH-1:0] selected [USED];

  always_comb begin
    for (int column = 0; column < USED; column++) begin
      selected[column] = '0;
      for (int layer = 0; layer < LAYERS; layer++)
        for (int row = 0; row < WINDOW_ROWS; row++)
          selected[column] = selected[column]
                             | ({VECTOR_WIDTH{read_select[layer*WINDOW_ROWS+row]}} & value[layer][row][column]);
    end
  end

  always_ff @(posedge clk)
    read_row <= selected;

endmodule
