// rs24: divide by 2**SHIFT, round to nearest even and saturate to 24 bits
module seaspray_tile_round #(
  parameter int WIDTH = 50,
  parameter int SHIFT = 20
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [23:0]             rounded
);

  localparam int QUOTIENT_WIDTH = WIDTH - SHIFT;

  logic signed [QUOTIENT_WIDTH-1:0] quotient;
  logic                             half;
  logic                             sticky;
  logic                             round_up;
  logic signed [QUOTIENT_WIDTH:0]   sum;
  logic                             too_high;
  logic                             too_low;

  assign quotient = value[WIDTH-1:SHIFT];
  assign half = value[SHIFT-1];
  assign sticky = |value[SHIFT-2:0];
  assign round_up = half & (sticky | quotient[0]);
  assign sum = {quotient[QUOTIENT_WIDTH-1], quotient} + (QUOTIENT_WIDTH+1)'(round_up);

  // saturation
  assign too_high = !sum[QUOTIENT_WIDTH] && (sum[QUOTIENT_WIDTH-1:23] != '0);
  assign too_low = sum[QUOTIENT_WIDTH] && (sum[QUOTIENT_WIDTH-1:23] != '1);

  always_comb begin
    if (too_high)
      rounded = 24'h7f_ffff;
    else if (too_low)
      rounded = 24'h80_0000;
    else
      rounded = sum[23:0];
  end

endmodule
