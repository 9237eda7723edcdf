// Four-state check that no control output of seaspray_top is unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_HCLK_CYCLES = 16;
  localparam int CHECK_CLK_CYCLES = 2000;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #0.5 clk = ~clk;

  // The fabric clock is kept off the compute clock's edges, as in the main testbench.
  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  // design, every input idle
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic slope_valid = 1'b0;
  logic slope_ready;
  logic [63:0] slope_data = '0;
  logic slope_last = 1'b0;
  logic est_valid;
  logic est_ready = 1'b0;
  logic [95:0] est_data;
  logic est_last;
  logic frame_start = 1'b0;
  logic frame_done;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  seaspray_top dut (.*);

  // Outputs
  // The first six are control outputs and are judged. The payload of a beat (est_data,
  // est_last) is defined only while est_valid is high, and hrdata only in the data
  // phase of a read, so these three are reported but not judged. In a netlist scan_out
  // is the last flop of each chain, which holds design data, so +netlist reports it
  // without judging it.
  localparam int OUTPUTS = 10;
  localparam int CONTROL = 6;
  bit netlist = 1'b0;
  string names [OUTPUTS] = '{"slope_ready", "est_valid", "frame_done", "hreadyout", "hresp", "scan_out",
                             "est_last", "est_data", "hrdata", "scan_out"};
  logic [95:0] values [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  always_comb begin
    values[0] = 96'(slope_ready);
    values[1] = 96'(est_valid);
    values[2] = 96'(frame_done);
    values[3] = 96'(hreadyout);
    values[4] = 96'(hresp);
    values[5] = 96'(scan_out);
    values[6] = 96'(est_last);
    values[7] = est_data;
    values[8] = 96'(hrdata);
    values[9] = 96'(scan_out);
  end

  function automatic bit judged(int index);
    if (netlist) return index < CONTROL - 1;
    return index < CONTROL;
  endfunction

  function automatic bit listed(int index);
    if (netlist) return index != CONTROL - 1;
    return index != OUTPUTS - 1;
  endfunction

  // reset, release and watch
  int checked = 0;
  bit watching = 1'b0;

  initial begin
    netlist = $test$plusargs("netlist");
    foreach (names[index]) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    repeat (RESET_HCLK_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (CHECK_CLK_CYCLES) @(negedge clk);
    watching = 1'b0;
    report();
  end

  // Outputs are sampled at both clocks' falling edges, away from every launch.
  always @(negedge clk) if (watching) sample();
  always @(negedge hclk) if (watching) sample();

  task automatic sample();
    foreach (names[index]) begin
      if ($isunknown(values[index])) begin
        if (first_unknown[index] < 0) first_unknown[index] = checked;
        unknown_cycles[index]++;
      end
    end
    checked++;
  endtask

  task automatic report();
    int failed = 0;
    foreach (names[index]) begin
      if (!listed(index)) continue;
      if (unknown_cycles[index] == 0) begin
        $display("%s known in all %0d samples%s", names[index], checked, judged(index) ? "" : " (not judged)");
      end else if (judged(index)) begin
        $error("%s unknown in %0d of %0d samples, first at sample %0d", names[index],
               unknown_cycles[index], checked, first_unknown[index]);
        failed++;
      end else begin
        $display("%s unknown in %0d of %0d samples (not judged)", names[index], unknown_cycles[index], checked);
      end
    end
    if (checked == 0) begin
      $error("no sample taken");
      failed++;
    end
    if (failed == 0) $display("RESET X PASS");
    else $display("RESET X FAIL: %0d control outputs unknown", failed);
    $finish;
  endtask

endmodule
