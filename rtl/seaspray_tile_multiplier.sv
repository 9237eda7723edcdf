// Two-stage signed multiplier: slice products, then their sum
module seaspray_tile_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter int SLICE_WIDTH = 8
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int SLICES = (B_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
  localparam int PARTIAL_WIDTH = A_WIDTH + SLICE_WIDTH + 1;
  localparam int TOP_WIDTH = B_WIDTH - (SLICES - 1) * SLICE_WIDTH;

  logic signed [PARTIAL_WIDTH-1:0] a_wide;
  logic signed [PARTIAL_WIDTH-1:0] partial [SLICES];
  logic signed [A_WIDTH+B_WIDTH-1:0] partial_sum;

  assign a_wide = PARTIAL_WIDTH'(a);

  // slice products
  // The top slice carries the sign of b, the lower slices are unsigned.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    if (slice == SLICES - 1) begin : g_top
      logic signed [TOP_WIDTH-1:0] top;

      assign top = b[B_WIDTH-1 -: TOP_WIDTH];

      always_ff @(posedge clk)
        partial[slice] <= a_wide * top;
    end else begin : g_low
      logic signed [SLICE_WIDTH:0] low;

      assign low = {1'b0, b[slice*SLICE_WIDTH +: SLICE_WIDTH]};

      always_ff @(posedge clk)
        partial[slice] <= a_wide * low;
    end
  end

  // sum of the weighted slices
  always_comb begin
    partial_sum = '0;
    for (int slice = 0; slice < SLICES; slice++)
      partial_sum = partial_sum + ((A_WIDTH+B_WIDTH)'(partial[slice]) <<< (slice * SLICE_WIDTH));
  end

  always_ff @(posedge clk)
    product <= partial_sum;

endmodule
