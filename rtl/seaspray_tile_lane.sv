// One multiply-accumulate lane: exact sum of an output point's taps
module seaspray_tile_lane
  import seaspray_pkg::*;
(
  input  logic                            clk,
  input  logic signed [VECTOR_WIDTH-1:0]  operand,
  input  logic signed [TAP_WEIGHT_WIDTH-1:0] weight,
  input  logic                            accumulate,
  input  logic                            first,
  input  logic                            last,
  output logic signed [PRODUCT_WIDTH-1:0] product,
  output logic signed [ACC_WIDTH-1:0]     result
);

  logic signed [ACC_WIDTH-1:0] sum;
  logic signed [ACC_WIDTH-1:0] sum_next;

  seaspray_tile_multiplier #(
    .A_WIDTH     (VECTOR_WIDTH),
    .B_WIDTH     (TAP_WEIGHT_WIDTH),
    .SLICE_WIDTH (7)
  ) u_multiplier (
    .clk     (clk),
    .a       (operand),
    .b       (weight),
    .product (product)
  );

  assign sum_next = (first ? ACC_WIDTH'(0) : sum) + ACC_WIDTH'(product);

  always_ff @(posedge clk) begin
    if (accumulate)
      sum <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (accumulate && last)
      result <= sum_next;
  end

endmodule
