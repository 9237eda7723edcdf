// Step unit: reduces the 16 partial sums and updates rr, alpha or beta. RR0 stores the sum in rr and
// clears alpha and beta for the frame's first update. ALPHA divides rr by the sum, and BETA divides the
// sum by rr before storing the sum in rr. Frozen by stall.
module seaspray_step
  import seaspray_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        step_go,
  input  logic [1:0]  step_op,
  input  logic [TILES-1:0][63:0] dot_sum,
  output logic        step_done,
  output logic [23:0] step_alpha,
  output logic [23:0] step_beta,
  output logic        ev_step_saturated
);

  localparam logic [1:0] OP_RR0 = 2'd0;
  localparam logic [1:0] OP_ALPHA = 2'd1;
  localparam logic [1:0] OP_BETA = 2'd2;

  logic [1:0]  operation;
  logic        sum_valid;
  logic [63:0] sum;
  logic [63:0] rr;
  logic        divide_start;
  logic        divide_done;
  logic [23:0] quotient;
  logic        saturated;

  always_ff @(posedge clk) begin
    if (!stall && step_go)
      operation <= step_op;
  end

  seaspray_reduce u_reduce (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall     (stall),
    .load      (step_go),
    .dot_sum   (dot_sum),
    .sum_valid (sum_valid),
    .sum       (sum)
  );

  assign divide_start = sum_valid & ((operation == OP_ALPHA) | (operation == OP_BETA));

  // ALPHA is div(rr, sum) and BETA is div(sum, rr)
  seaspray_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .start       (divide_start),
    .swap        (operation == OP_ALPHA),
    .operand_a   (sum),
    .operand_b   (rr),
    .done        (divide_done),
    .quotient    (quotient),
    .saturated   (saturated)
  );

  // Results
  logic [63:0] beta_rr;

  always_ff @(posedge clk) begin
    if (!stall && divide_start)
      beta_rr <= sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_done <= 1'b0;
      ev_step_saturated <= 1'b0;
      step_alpha <= '0;
      step_beta <= '0;
      rr <= '0;
    end else if (!stall) begin
      step_done <= (sum_valid & ~divide_start) | divide_done;
      ev_step_saturated <= divide_done & saturated;
      if (sum_valid && operation == OP_RR0) begin
        rr <= sum;
        step_alpha <= '0;
        step_beta <= '0;
      end
      if (divide_done) begin
        if (operation == OP_ALPHA) begin
          step_alpha <= quotient;
        end else begin
          step_beta <= quotient;
          rr <= beta_rr;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Registers hold any value until the first reset, so the checks start after it.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (!stall)
      busy <= (busy | step_go) & ~step_done;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (step_go && !stall) |-> !busy)
    else $error("step_go while a step is running");
`endif

endmodule
