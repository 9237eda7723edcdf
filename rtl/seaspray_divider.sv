// Step-size division: quotient = numerator * 2**20 / denominator, truncated toward zero and clamped to 24 bits.
// Two cycles take the magnitudes and check for overflow, then twelve radix-4 iterations give 24 quotient
// bits. A quotient of 2**24 or more is known before the iterations, from |n| >= 16 |d|.
module seaspray_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        start,
  input  logic [63:0] numerator,
  input  logic [63:0] denominator,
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

  always_ff @(posedge clk) begin
    if (!stall && start) begin
      negative <= numerator[63] ^ denominator[63];
      zero <= (numerator == '0) | (denominator == '0);
      numerator_magnitude <= numerator[63] ? -numerator : numerator;
      denominator_magnitude <= denominator[63] ? -denominator : denominator;
    end
  end

  // Overflow check and divisor multiples
  logic                       setup_negative;
  logic                       setup_zero;
  logic                       overflow;
  logic [REMAINDER_WIDTH-1:0] divisor_1;
  logic [REMAINDER_WIDTH-1:0] divisor_2;
  logic [REMAINDER_WIDTH-1:0] divisor_3;
  logic [63:0]                numerator_high;

  assign numerator_high = numerator_magnitude >> 4;

  // The dividend is |n| * 2**20. Its bits above the 24 quotient bits, |n| >> 4, are the first partial
  // remainder, and the 24 bits below ({|n|[3:0], 20'b0}) are shifted in two at a time.
  logic [63:0]                remainder;
  logic [23:0]                dividend_low;
  logic [23:0]                quotient_bits;
  logic [3:0]                 iteration;
  logic                       running;

  always_ff @(posedge clk) begin
    if (!stall && magnitude_valid) begin
      setup_negative <= negative;
      setup_zero <= zero;
      overflow <= numerator_high >= denominator_magnitude;
      divisor_1 <= REMAINDER_WIDTH'(denominator_magnitude);
      divisor_2 <= REMAINDER_WIDTH'(denominator_magnitude) << 1;
      divisor_3 <= REMAINDER_WIDTH'(denominator_magnitude) + (REMAINDER_WIDTH'(denominator_magnitude) << 1);
    end
  end

  // Radix-4 iterations
  logic [REMAINDER_WIDTH-1:0] shifted;
  logic [REMAINDER_WIDTH:0]   difference_1;
  logic [REMAINDER_WIDTH:0]   difference_2;
  logic [REMAINDER_WIDTH:0]   difference_3;
  logic [1:0]                 digit;
  logic [63:0]                remainder_next;

  always_comb begin
    shifted = {remainder, dividend_low[23:22]};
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
        dividend_low <= {numerator_magnitude[3:0], 20'd0};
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
