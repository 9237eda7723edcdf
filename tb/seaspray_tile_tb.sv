// Tile testbench: the partial sum of an update pass across a stall and a reset
`timescale 1ns / 1ps

module seaspray_tile_tb;
  import seaspray_pkg::*;

  localparam int ROWS = 64;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 24;
  localparam int QUIET_CYCLES = 32;

  // ---------------------------------------------------------------------------
  // clock

  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // design

  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic                         test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0]  scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0]  scan_out;
  logic                         stall = 1'b0;
  logic [TAP_WEIGHT_WIDTH-1:0]  tap_weight = '0;
  logic [TAP_SOURCE_WIDTH-1:0]  tap_source = '0;
  logic [TAP_CONTROL_WIDTH-1:0] tap_control = '0;
  logic [STEP_WIDTH-1:0]        step_alpha = '0;
  logic [STEP_WIDTH-1:0]        step_beta = '0;
  logic [BANK_WIDTH-1:0]        bank_rd_data = '0;
  logic [BANK_WIDTH-1:0]        bank_wr_data;
  logic [VECTOR_WIDTH-1:0]      halo_out_data;
  logic [VECTOR_WIDTH-1:0]      halo_n_data = '0;
  logic [VECTOR_WIDTH-1:0]      halo_s_data = '0;
  logic                         rhs_valid = 1'b0;
  logic                         rhs_axis = 1'b0;
  logic [6:0]                   rhs_row = '0;
  logic [1:0]                   rhs_block = '0;
  logic [RHS_WIDTH-1:0]         rhs_data = '0;
  logic [3:0]                   rhs_band = 4'd5;
  logic [DOT_WIDTH-1:0]         dot_sum;

  seaspray_tile dut (.*);

  // ---------------------------------------------------------------------------
  // run control

  string test_name = "partial_sums";
  int failures = 0;
  int checks = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 20000) begin
      $display("BENCH FAIL %s: watchdog expired at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 25)
        $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  task automatic finish_bench();
    repeat (4) @(posedge clk);
    if (failures == 0 && checks > 0) begin
      $display("checks %0d, cycles %0d", checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures, %0d checks", test_name, failures, checks);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // bank rows

  // With alpha and beta at zero the update leaves r as it is, so the pass adds r * r of every row
  // inside the pupil.
  logic [BANK_WIDTH-1:0] rows [ROWS];
  logic [DOT_WIDTH-1:0]  expected_sum;

  function automatic logic [BANK_WIDTH-1:0] make_row(logic signed [VECTOR_WIDTH-1:0] r, logic pupil);
    logic [BANK_WIDTH-1:0] row;
    row = {$urandom, $urandom, $urandom, $urandom};
    row[FIELD_R +: VECTOR_WIDTH] = r;
    row[FIELD_PUPIL] = pupil;
    return row;
  endfunction

  task automatic make_rows();
    logic signed [VECTOR_WIDTH-1:0] r;
    logic signed [2*VECTOR_WIDTH-1:0] square;
    expected_sum = '0;
    for (int n = 0; n < ROWS; n++) begin
      r = VECTOR_WIDTH'($urandom);
      rows[n] = make_row(r, $urandom_range(9) != 0);
      square = r * r;
      if (rows[n][FIELD_PUPIL])
        expected_sum += DOT_WIDTH'(square);
    end
  endtask

  // ---------------------------------------------------------------------------
  // stimulus

  task automatic hold_stall(int cycles);
    stall = 1'b1;
    repeat (cycles) @(negedge clk);
    stall = 1'b0;
  endtask

  // The reset is held for the 16 cycles that the specification asks of rst_n, with stall low, as
  // the hub's reset register gives it. The bank port keeps a row inside the pupil, so a product
  // added after the reset would show in dot_sum.
  task automatic tile_reset(string label);
    rst_n = 1'b0;
    tap_control = '0;
    bank_rd_data = make_row(24'sh3a_5c71, 1'b1);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (QUIET_CYCLES) begin
      @(negedge clk);
      check(dot_sum === '0, $sformatf("%s: dot_sum %h with no pass since the reset", label, dot_sum));
    end
  endtask

  // One update pass as the sequencer issues it: the operation on tap_control and the row on
  // bank_rd_data one cycle later. A stall holds both, as the broadcast register and the bank
  // wrapper's hold register do at the top. A pass cut by a reset ends there.
  task automatic update_pass(string label, int stall_at = -1, int reset_at = -1);
    for (int step = 0; step <= ROWS; step++) begin
      if (step == stall_at)
        hold_stall(5);
      if (step == reset_at) begin
        tile_reset(label);
        return;
      end
      tap_control = '0;
      if (step < ROWS) begin
        tap_control[TC_OP +: 3] = OP_UPDATE;
        tap_control[TC_DOT_CLEAR] = step == 0;
      end
      if (step > 0)
        bank_rd_data = rows[step - 1];
      @(negedge clk);
    end
    tap_control = '0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    check(dot_sum === expected_sum, $sformatf("%s: dot_sum %h, expected %h", label, dot_sum, expected_sum));
  endtask

  // ---------------------------------------------------------------------------
  // partial_sums: a pass with a stall, a pass cut by a reset, then a clean pass

  task automatic test_partial_sums();
    make_rows();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(dot_sum === '0, $sformatf("dot_sum %h after the first reset", dot_sum));

    update_pass("pass with a stall", 23);
    update_pass("pass cut by a reset", -1, 30);
    update_pass("pass after the reset");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "partial_sums": test_partial_sums();
      default: check(1'b0, {"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
