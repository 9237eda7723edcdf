// Adds the 16 partial dot products: input register, two carry-save stages to two rows, one carry-propagate add
//
// The partial sums come through the band registers, a cycle behind the tiles' outputs, so the
// input register takes them one stage after load. The tiles hold their sums from load until
// the reduction has moved on, which the top-level assertion on dot_sum checks.
module seaspray_reduce
  import seaspray_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        load,
  input  logic [TILES-1:0][63:0] dot_sum,
  output logic        sum_valid,
  output logic [63:0] sum
);

  // Each full-adder step takes three rows from the front of the list and appends two. Sixteen
  // rows become six in three levels, and six become two in three more.
  localparam int FIRST_ROWS = 6;
  localparam int FIRST_STEPS = TILES - FIRST_ROWS;
  localparam int FIRST_LIST = TILES + 2 * FIRST_STEPS;
  localparam int SECOND_STEPS = FIRST_ROWS - 2;
  localparam int SECOND_LIST = FIRST_ROWS + 2 * SECOND_STEPS;

  logic        fetch_valid;
  logic        input_valid;
  logic        first_valid;
  logic        second_valid;
  logic [TILES-1:0][63:0] input_sum;
  logic [63:0] first_rows [FIRST_ROWS];
  logic [63:0] second_rows [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      input_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (!stall) begin
      fetch_valid <= load;
      input_valid <= fetch_valid;
      first_valid <= input_valid;
      second_valid <= first_valid;
      sum_valid <= second_valid;
    end
  end

  // carry-save trees
  logic [63:0] first_list [FIRST_LIST];
  logic [63:0] second_list [SECOND_LIST];

  always_comb begin
    for (int row = 0; row < TILES; row++)
      first_list[row] = input_sum[row];
    for (int step = 0; step < FIRST_STEPS; step++) begin
      first_list[TILES + 2 * step] = first_list[3 * step] ^ first_list[3 * step + 1] ^ first_list[3 * step + 2];
      first_list[TILES + 2 * step + 1] = ((first_list[3 * step] & first_list[3 * step + 1])
                                          | (first_list[3 * step] & first_list[3 * step + 2])
                                          | (first_list[3 * step + 1] & first_list[3 * step + 2])) << 1;
    end
  end

  always_comb begin
    for (int row = 0; row < FIRST_ROWS; row++)
      second_list[row] = first_rows[row];
    for (int step = 0; step < SECOND_STEPS; step++) begin
      second_list[FIRST_ROWS + 2 * step] = second_list[3 * step] ^ second_list[3 * step + 1]
                                           ^ second_list[3 * step + 2];
      second_list[FIRST_ROWS + 2 * step + 1] = ((second_list[3 * step] & second_list[3 * step + 1])
                                                | (second_list[3 * step] & second_list[3 * step + 2])
                                                | (second_list[3 * step + 1] & second_list[3 * step + 2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (fetch_valid)
        input_sum <= dot_sum;
      if (input_valid) begin
        for (int row = 0; row < FIRST_ROWS; row++)
          first_rows[row] <= first_list[FIRST_LIST - FIRST_ROWS + row];
      end
      if (first_valid) begin
        second_rows[0] <= second_list[SECOND_LIST - 2];
        second_rows[1] <= second_list[SECOND_LIST - 1];
      end
      if (second_valid)
        sum <= second_rows[0] + second_rows[1];
    end
  end

endmodule
