// Step-size division div(n, d): n * 2**20 / d, truncated toward zero and clamped to 24 bits. The operands
// come as a and b, and swap picks div(a, b) or div(b, a), so that the choice is made after the magnitudes
// are taken. Two cycles take the magnitudes and check for overflow, then twelve radix-4 iterations
// give 24 quotient bits. A quotient of 2**24 or more is known before the iterations, from |n| >= 16 |d|.
module seaspray_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        start,
  input  logic        swap,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic        done,
  output logic [23:0] quotient,
  output logic        saturated
);

  localparam int ITERATIONS = 12;
  localparam int REMAINDER_WIDTH = 66;

  // Magnitudes and signs
  logic        magnitude_valid;
  logic        negative;
  logic        zero;
  logic [63:0] numerator_magnitude;
  logic [63:0] denominator_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else if (!stall) begin
      magnitude_valid <= start;
    end
  end

  logic [63:0] magnitude_a;
  logic [63:0] magnitude_b;

  assign magnitude_a = operand_a[63] ? -operand_a : operand_a;
  assign magnitude_b = operand_b[63] ? -operand_b : operand_b;

  always_ff @(posedge clk) begin
    if (!stall && start) begin
      negative <= operand_a[63] ^ operand_b[63];
      zero <= (operand_a == '0) | (operand_b == '0);
      numerator_magnitude <= swap ? magnitude_b : magnitude_a;
      denominator_magnitude <= swap ? magnitude_a : magnitude_b;
    end
  end

  // Overflow check and divisor multiples
  logic                       setup_negative;
  logic                       setup_zero;
  logic                       overflow;
  logic [63:0]                divisor;
  logic [64:0]                divisor_triple;
  logic [REMAINDER_WIDTH-1:0] divisor_1;
  logic [REMAINDER_WIDTH-1:0] divisor_2;
  logic [REMAINDER_WIDTH-1:0] divisor_3;
  logic [63:0]                numerator_high;

  assign numerator_high = numerator_magnitude >> 4;

  // The dividend is |n| * 2**20. Its bits above the 24 quotient bits, |n| >> 4, are the first partial
  // remainder. The 24 bits below are |n|[3:0] and 20 zeros, shifted in two at a time.
  logic [63:0]                remainder;
  logic [3:0]                 dividend_low;
  logic [23:0]                quotient_bits;
  logic [3:0]                 iteration;
  logic                       running;

  always_ff @(posedge clk) begin
    if (!stall && magnitude_valid) begin
      setup_negative <= negative;
      setup_zero <= zero;
      overflow <= numerator_high >= denominator_magnitude;
      divisor <= denominator_magnitude;
      divisor_triple <= {1'b0, denominator_magnitude} + {denominator_magnitude, 1'b0};
    end
  end

  // Radix-4 iterations
  assign divisor_1 = {2'b00, divisor};
  assign divisor_2 = {1'b0, divisor, 1'b0};
  assign divisor_3 = {1'b0, divisor_triple};

  logic [REMAINDER_WIDTH-1:0] shifted;
  logic [REMAINDER_WIDTH:0]   difference_1;
  logic [REMAINDER_WIDTH:0]   difference_2;
  logic [REMAINDER_WIDTH:0]   difference_3;
  logic [1:0]                 digit;
  logic [63:0]                remainder_next;

  always_comb begin
    shifted = {remainder, dividend_low[3:2]};
    difference_1 = {1'b0, shifted} - {1'b0, divisor_1};
    difference_2 = {1'b0, shifted} - {1'b0, divisor_2};
    difference_3 = {1'b0, shifted} - {1'b0, divisor_3};
    if (!difference_3[REMAINDER_WIDTH]) begin
      digit = 2'd3;
      remainder_next = difference_3[63:0];
    end else if (!difference_2[REMAINDER_WIDTH]) begin
      digit = 2'd2;
      remainder_next = difference_2[63:0];
    end else if (!difference_1[REMAINDER_WIDTH]) begin
      digit = 2'd1;
      remainder_next = difference_1[63:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else if (!stall) begin
      done <= running & (iteration == 4'(ITERATIONS - 1));
      if (magnitude_valid) begin
        running <= 1'b1;
        iteration <= '0;
      end else if (running) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'(ITERATIONS - 1))
          running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (magnitude_valid) begin
        remainder <= numerator_high;
        dividend_low <= numerator_magnitude[3:0];
      end else if (running) begin
        remainder <= remainder_next;
        dividend_low <= dividend_low << 2;
        quotient_bits <= {quotient_bits[21:0], digit};
      end
    end
  end

  // Sign and clamp, registered by the user together with done
  logic clamp_high;
  logic clamp_low;

  always_comb begin
    clamp_high = ~setup_zero & ~setup_negative & (overflow | quotient_bits[23]);
    clamp_low = ~setup_zero & setup_negative & (overflow | (quotient_bits[23] & (quotient_bits[22:0] != '0)));
    saturated = clamp_high | clamp_low;
    if (setup_zero)
      quotient = '0;
    else if (clamp_high)
      quotient = 24'h7fffff;
    else if (clamp_low)
      quotient = 24'h800000;
    else if (setup_negative)
      quotient = -quotient_bits;
    else
      quotient = quotient_bits;
  end

endmodule
