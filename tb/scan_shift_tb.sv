// Scan shift check of a placed netlist, chain by chain (SCAN_TILE for the tile)
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int PATTERN_BITS = 512;

// Chains 0 to CLK_CHAINS-1 are on clk. The longest sets the shift time and must stay
// under their mean plus the largest element that can't be cut (+element, in flops: one
// flop in the tile, a tile's chain at the top).
`ifdef SCAN_TILE
  localparam int CHAINS = 2;
  localparam int CLK_CHAINS = 2;
`else
  localparam int CHAINS = 16;
  localparam int CLK_CHAINS = 15;
`endif

  // shift clock, 100 MHz on both clocks
  logic clk = 1'b0;

  initial forever #5 clk = ~clk;

  // design in shift mode, functional inputs left open
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TILE
  seaspray_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  seaspray_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (clk),
    .hresetn   (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // sequences in, samples out
  // +flops=N gives the netlist's scan flops, which the chain lengths must add up to.
  int flops = 0;
  int limit;
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int compared [CHAINS];
  int cycle = 0;

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $error("no flop count given (+flops=N)");
      $finish;
    end
    limit = flops + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      length[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end
  end

  // Inputs change at the falling edge; the rising edge shifts.
  always @(negedge clk) begin
    if (cycle > 0) sample();
    if (done() || cycle >= limit) report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] = lfsr[chain][0];
      sent[chain].push_back(lfsr[chain][0]);
    end
    cycle++;
  end

  // The netlist starts unknown, so the first known bit at scan_out gives the length.
  // After rising edge k (counted from 1), a chain of length L shows the bit sent
  // before edge k - L + 1, inverted when L is odd, since SDFHx1 has only QN.
  task automatic sample();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (length[chain] == 0) begin
        if ($isunknown(scan_out[chain])) continue;
        length[chain] = cycle;
      end
      expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
      if (scan_out[chain] !== expected) begin
        if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
        mismatches[chain]++;
      end
      compared[chain]++;
    end
  endtask

  function automatic bit done();
    foreach (compared[chain])
      if (compared[chain] < PATTERN_BITS) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report();
    int failed = 0;
    int total = 0;
    int clk_total;
    int element;
    int longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (length[chain] == 0) begin
        $error("chain %0d: scan_out still unknown after %0d shifts", chain, cycle);
        failed++;
      end else if (mismatches[chain] > 0) begin
        $error("chain %0d: length %0d, %0d of %0d bits wrong, first at shift %0d", chain,
               length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end else begin
        $display("chain %0d: length %0d, %s, %0d bits compared", chain, length[chain],
                 length[chain][0] ? "inverted" : "true", compared[chain]);
      end
    end
    longest = length[0];
    clk_total = 0;
    for (int chain = 0; chain < CLK_CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      clk_total += length[chain];
    end
    if (!$value$plusargs("element=%d", element)) begin
      $error("no +element given");
      failed++;
    end else if (longest * CLK_CHAINS >= clk_total + element * CLK_CHAINS) begin
      $error("longest clk chain %0d flops, not under the mean %0d plus %0d", longest, clk_total / CLK_CHAINS, element);
      failed++;
    end else begin
      $display("longest clk chain %0d flops, mean %0d", longest, clk_total / CLK_CHAINS);
    end
    if (total != flops) begin
      $error("chains hold %0d flops, the netlist has %0d", total, flops);
      failed++;
    end else begin
      $display("chains hold all %0d flops of the netlist", flops);
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d faults", failed);
    $finish;
  endtask

endmodule
