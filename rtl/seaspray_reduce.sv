// Adds the 16 partial dot products in a registered two-level tree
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

  localparam int GROUPS = TILES / 4;

  // Four operands to one: two carry-save rows, then one carry-propagate add
  function automatic logic [63:0] add4(input logic [63:0] a, input logic [63:0] b,
                                       input logic [63:0] c, input logic [63:0] d);
    logic [63:0] sum_first;
    logic [63:0] carry_first;
    logic [63:0] sum_second;
    logic [63:0] carry_second;
    sum_first = a ^ b ^ c;
    carry_first = ((a & b) | (a & c) | (b & c)) << 1;
    sum_second = sum_first ^ carry_first ^ d;
    carry_second = ((sum_first & carry_first) | (sum_first & d) | (carry_first & d)) << 1;
    return sum_second + carry_second;
  endfunction

  logic        input_valid;
  logic [TILES-1:0][63:0] input_sum;
  logic        group_valid;
  logic [63:0] group_sum [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      group_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (!stall) begin
      input_valid <= load;
      group_valid <= input_valid;
      sum_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (load)
        input_sum <= dot_sum;
      if (input_valid) begin
        for (int group = 0; group < GROUPS; group++)
          group_sum[group] <= add4(input_sum[4 * group], input_sum[4 * group + 1],
                                   input_sum[4 * group + 2], input_sum[4 * group + 3]);
      end
      if (group_valid)
        sum <= add4(group_sum[0], group_sum[1], group_sum[2], group_sum[3]);
    end
  end

endmodule
