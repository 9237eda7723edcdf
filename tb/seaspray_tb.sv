// Self-checking top-level testbench of SEASPRAY-CGR
`timescale 1ns / 1ps

module seaspray_tb;

  // register map
  localparam logic [31:0] ID_ADDR               = 32'h0_0000;
  localparam logic [31:0] CONTROL_ADDR          = 32'h0_0004;
  localparam logic [31:0] STATUS_ADDR           = 32'h0_0008;
  localparam logic [31:0] EVENTS_ADDR           = 32'h0_000C;
  localparam logic [31:0] FRAME_COUNT_ADDR      = 32'h0_0010;
  localparam logic [31:0] FRAME_CYCLES_ADDR     = 32'h0_0014;
  localparam logic [31:0] ITERATION_CYCLES_ADDR = 32'h0_0018;
  localparam logic [31:0] BARRIER_CYCLES_ADDR   = 32'h0_001C;
  localparam logic [31:0] WEIGHT_BASE           = 32'h0_0800;
  localparam logic [31:0] BANK_BASE             = 32'h1_0000;

  // STATUS bits
  localparam int GRANT         = 0;
  localparam int BUSY          = 1;
  localparam int START_PENDING = 2;
  localparam int COMPUTE_RESET = 3;
  localparam int WARM          = 4;

  // EVENTS bits
  localparam int SLOPE_LAST_EARLY = 1;
  localparam int SLOPE_LAST_LATE  = 2;
  localparam int START_DISCARDED  = 3;
  localparam int START_OVERRUN    = 4;

  // sizes
  localparam int FRAME_BEATS    = 2028;
  localparam int ESTIMATE_BEATS = 768;
  localparam int BANKS          = 16;
  localparam int FRAME_ROWS     = 192;
  localparam int POINTS         = 3072;
  localparam int WEIGHT_WORDS   = 128;
  localparam int SLOPE_SLOTS    = 16;
  localparam int EXPECT_SLOTS   = 24;
  localparam int WEIGHT_SETS    = 4;
  localparam int PUPIL_SETS     = 2;
  localparam int BARRIER_LIMIT  = 34;
  localparam int FIRST_TRANSFER_WAITS = 12;

  // AHB-Lite responses as the bench sees them
  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int ABANDONED = 2;
  localparam int HUNG      = 3;

  // ---------------------------------------------------------------------------
  // clocks

  real period_ns = 1.0;
  real hclk_ns = 4.0;
  real hclk_phase_ns = 0.37;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts off the compute clock's grid so that the two
  // domains keep an odd phase even at the exact 4:1 ratio.
  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    #(hclk_phase_ns);
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // design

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
  logic hready;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Single slave on the bus, or with default_slave_model set, an interconnect whose
  // data-phase select resets with hresetn to a default slave that answers at once.
  // hready is then high from the fall of hresetn until the next transfer to us.
  bit default_slave_model = 1'b0;
  logic slave_selected = 1'b0;

  assign hready = default_slave_model && (hresetn !== 1'b1 || !slave_selected) ? 1'b1 : hreadyout;

  seaspray_top dut (.*);

  // ---------------------------------------------------------------------------
  // run control

  string test_name = "workload";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  int failures = 0;
  int checks = 0;
  int frames_checked = 0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 600000;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog expired at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_bench();
    repeat (4) @(posedge clk);
    if (failures == 0 && checks > 0 && frames_checked > 0) begin
      $display("checks %0d, frames compared %0d, cycles %0d", checks, frames_checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures, %0d checks, %0d frames compared", test_name, failures, checks,
               frames_checked);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // case data

  logic [63:0] weight_words [WEIGHT_SETS * WEIGHT_WORDS];
  logic pupil_bits [PUPIL_SETS * POINTS];
  logic [63:0] slope_beats [SLOPE_SLOTS * FRAME_BEATS];
  logic [95:0] expect_beats [EXPECT_SLOTS * ESTIMATE_BEATS];
  int slope_slots_used = 0;
  int expect_slots_used = 0;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic string case_file(string case_name, string file_name);
    return {cases_dir, "/", case_name, "/", file_name};
  endfunction

  task automatic load_weights(string case_name, string file_name, int set);
    string path;
    path = case_file(case_name, file_name);
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    for (int w = 0; w < WEIGHT_WORDS; w++)
      weight_words[set * WEIGHT_WORDS + w] = 'x;
    $readmemh(path, weight_words, set * WEIGHT_WORDS, set * WEIGHT_WORDS + WEIGHT_WORDS - 1);
    if ($isunknown(weight_words[set * WEIGHT_WORDS + WEIGHT_WORDS - 1]))
      fail($sformatf("%s holds fewer than %0d words", path, WEIGHT_WORDS));
  endtask

  task automatic load_pupil(string case_name, string file_name, int set);
    string path;
    path = case_file(case_name, file_name);
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    for (int n = 0; n < POINTS; n++)
      pupil_bits[set * POINTS + n] = 1'bx;
    $readmemh(path, pupil_bits, set * POINTS, set * POINTS + POINTS - 1);
    for (int n = 0; n < POINTS; n++)
      if ($isunknown(pupil_bits[set * POINTS + n])) begin
        fail($sformatf("%s holds fewer than %0d pupil bits", path, POINTS));
        return;
      end
  endtask

  // Returns the slot, or -1 when the file is missing.
  task automatic load_slopes(string case_name, string file_name, output int slot);
    string path;
    path = case_file(case_name, file_name);
    slot = -1;
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    if (slope_slots_used == SLOPE_SLOTS) begin
      fail("out of slope slots");
      return;
    end
    slot = slope_slots_used++;
    for (int n = 0; n < FRAME_BEATS; n++)
      slope_beats[slot * FRAME_BEATS + n] = 'x;
    $readmemh(path, slope_beats, slot * FRAME_BEATS, slot * FRAME_BEATS + FRAME_BEATS - 1);
    if ($isunknown(slope_beats[slot * FRAME_BEATS + FRAME_BEATS - 1]))
      fail($sformatf("%s holds fewer than %0d beats", path, FRAME_BEATS));
  endtask

  task automatic load_expect(string case_name, string file_name, output int slot);
    string path;
    path = case_file(case_name, file_name);
    slot = -1;
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    if (expect_slots_used == EXPECT_SLOTS) begin
      fail("out of expectation slots");
      return;
    end
    slot = expect_slots_used++;
    for (int n = 0; n < ESTIMATE_BEATS; n++)
      expect_beats[slot * ESTIMATE_BEATS + n] = 'x;
    $readmemh(path, expect_beats, slot * ESTIMATE_BEATS, slot * ESTIMATE_BEATS + ESTIMATE_BEATS - 1);
    if ($isunknown(expect_beats[slot * ESTIMATE_BEATS + ESTIMATE_BEATS - 1]))
      fail($sformatf("%s holds fewer than %0d beats", path, ESTIMATE_BEATS));
  endtask

  // Point (l, y, x) of the pupil file lives in bank y / 2 at row 64 l + 32 (y mod 2) + x.
  function automatic logic pupil_at(int set, int bank, int row);
    int layer;
    int y;
    int x;
    layer = row / 64;
    y = 2 * bank + (row / 32) % 2;
    x = row % 32;
    return pupil_bits[set * POINTS + (layer * 32 + y) * 32 + x];
  endfunction

  // Nonzero reserved bits show a frame that writes back less than it read.
  function automatic logic [6:0] reserved_pattern(int bank, int row);
    return 7'((bank * 37 + row * 11 + 5) % 128);
  endfunction

  function automatic logic [31:0] bank_addr(int bank, int row, int word);
    return BANK_BASE + 32'(bank * 32'h1000 + row * 16 + word * 4);
  endfunction

  // ---------------------------------------------------------------------------
  // slope source

  typedef struct packed {
    logic flush;
    logic last;
    logic [63:0] data;
  } slope_item_t;

  slope_item_t slope_queue [$];
  int slope_gap_percent = 0;
  longint unsigned slopes_taken = 0;

  always @(posedge clk) begin
    bit taken;
    taken = slope_valid === 1'b1 && slope_ready === 1'b1;
    if (taken) begin
      if (!slope_queue[0].flush)
        slopes_taken <= slopes_taken + 1;
      void'(slope_queue.pop_front());
    end
    if (slope_valid === 1'b1 && !taken) begin
      // hold the offered beat
    end else if (slope_queue.size() > 0 && $urandom_range(99) >= slope_gap_percent) begin
      slope_valid <= 1'b1;
      slope_data <= slope_queue[0].data;
      slope_last <= slope_queue[0].last;
    end else begin
      slope_valid <= 1'b0;
      slope_last <= 1'b0;
      slope_data <= {$urandom, $urandom};
    end
  end

  // Queues beats first_beat to beats - 1 of a frame from a slot. A last_beat other
  // than FRAME_BEATS - 1 moves slope_last, or leaves it out when it lies past the
  // queued beats, and beats past the file's 2,028 carry random data.
  function automatic void queue_frame(int slot, int beats = FRAME_BEATS, int last_beat = -1, int first_beat = 0);
    slope_item_t item;
    if (slot < 0)
      return;
    if (last_beat < 0)
      last_beat = beats - 1;
    for (int n = first_beat; n < beats; n++) begin
      item.flush = 1'b0;
      item.last = n == last_beat;
      item.data = n < FRAME_BEATS ? slope_beats[slot * FRAME_BEATS + n] : {$urandom, $urandom};
      slope_queue.push_back(item);
    end
  endfunction

  // After rst_n the ingress drops beats up to and including the next
  // slope_last, so a lone last beat puts it on a frame boundary.
  function automatic void queue_flush();
    slope_item_t item;
    item.flush = 1'b1;
    item.last = 1'b1;
    item.data = {$urandom, $urandom};
    slope_queue.push_back(item);
  endfunction

  task automatic wait_slopes_sent(longint unsigned limit = 40000);
    longint unsigned start;
    start = cycle;
    while (slope_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("slope stream stuck with %0d beats left", slope_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_slopes_taken(longint unsigned count, longint unsigned limit = 40000);
    longint unsigned start;
    start = cycle;
    while (slopes_taken < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("slope stream stuck at beat %0d of %0d", slopes_taken, count));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // estimate sink and scoreboard

  typedef struct {
    int first;
    int second;
    string label;
  } frame_expect_t;

  frame_expect_t expect_queue [$];
  int est_ready_percent = 100;
  int est_beat = 0;
  bit first_matches = 1'b1;
  bit second_matches = 1'b1;
  int first_bad_beat = -1;
  logic [95:0] first_bad_data;
  int bad_beats = 0;
  int unknown_beats = 0;
  bit done_due = 1'b0;
  int frames_done = 0;
  longint unsigned done_cycle = 0;
  int last_outcome = 0;

  function automatic void expect_frame(int first, string label, int second = -1);
    frame_expect_t entry;
    entry.first = first;
    entry.second = second;
    entry.label = label;
    expect_queue.push_back(entry);
  endfunction

  // Frames in flight are lost when rst_n falls. A frame expected with slot -1
  // is one that a reset will cut short, so its beats are only counted.
  function automatic void forget_frames();
    expect_queue.delete();
    est_beat = 0;
    first_matches = 1'b1;
    second_matches = 1'b1;
    first_bad_beat = -1;
    bad_beats = 0;
    unknown_beats = 0;
  endfunction

  function automatic string describe_beat(int beat);
    int row;
    int group;
    row = beat / 4;
    group = beat % 4;
    return $sformatf("beat %0d (row %0d of banks %0d to %0d)", beat, row, 4 * group, 4 * group + 3);
  endfunction

  function automatic void close_frame();
    frame_expect_t entry;
    entry = expect_queue.pop_front();
    if (entry.first >= 0)
      frames_checked++;
    if (entry.first < 0) begin
      last_outcome = 0;
    end else if (first_matches) begin
      last_outcome = 1;
    end else if (entry.second >= 0 && second_matches) begin
      last_outcome = 2;
    end else begin
      last_outcome = 0;
      fail($sformatf("frame %s: %0d beats differ (%0d with unknown bits), the first is %s, %h, expected %h",
                     entry.label, bad_beats, unknown_beats, describe_beat(first_bad_beat), first_bad_data,
                     expect_beats[entry.first * ESTIMATE_BEATS + first_bad_beat]));
    end
    est_beat = 0;
    first_matches = 1'b1;
    second_matches = 1'b1;
    first_bad_beat = -1;
    bad_beats = 0;
    unknown_beats = 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && est_valid === 1'b1 && est_ready === 1'b1) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("estimate beat %h with no frame expected", est_data));
      end else begin
        checks++;
        if ($isunknown(est_data))
          unknown_beats++;
        if (est_last !== (est_beat == ESTIMATE_BEATS - 1))
          fail($sformatf("frame %s: est_last is %b on %s", expect_queue[0].label, est_last,
                         describe_beat(est_beat)));
        if (expect_queue[0].first >= 0 &&
            est_data !== expect_beats[expect_queue[0].first * ESTIMATE_BEATS + est_beat]) begin
          bad_beats++;
          if (first_matches) begin
            first_matches = 1'b0;
            first_bad_beat = est_beat;
            first_bad_data = est_data;
          end
        end
        if (expect_queue[0].second >= 0 &&
            est_data !== expect_beats[expect_queue[0].second * ESTIMATE_BEATS + est_beat])
          second_matches = 1'b0;
        if (est_beat == ESTIMATE_BEATS - 1) begin
          close_frame();
          done_due <= 1'b1;
        end else begin
          est_beat++;
        end
      end
    end
    est_ready <= $urandom_range(99) < est_ready_percent;
  end

  // frame_done follows the est_last handshake by one cycle and lasts one cycle
  always @(posedge clk) begin
    if (done_due) begin
      done_due <= 1'b0;
      frames_done <= frames_done + 1;
      done_cycle <= cycle;
      if (frame_done !== 1'b1)
        fail("frame_done missing in the cycle after the est_last beat");
    end else if (rst_n === 1'b1 && frame_done === 1'b1) begin
      fail("frame_done without an est_last beat before it");
    end
  end

  // ---------------------------------------------------------------------------
  // port protocol

  logic est_valid_q = 1'b0;
  logic est_ready_q = 1'b0;
  logic est_last_q = 1'b0;
  logic [95:0] est_data_q = '0;
  logic rst_n_q = 1'b0;
  int reset_low_cycles = 0;
  bit compute_started = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && rst_n_q === 1'b1 && est_valid_q === 1'b1 && est_ready_q !== 1'b1) begin
      assert (est_valid === 1'b1 && est_data === est_data_q && est_last === est_last_q)
      else $error("est_valid withdrawn or the beat changed before it was taken");
    end
    if (compute_started) begin
      assert (!$isunknown({slope_ready, est_valid, frame_done}))
      else $error("unknown value on slope_ready, est_valid or frame_done");
      if (est_valid === 1'b1)
        assert (!$isunknown(est_last))
        else $error("unknown est_last on a valid beat");
    end
    if (rst_n === 1'b0 && reset_low_cycles >= 8) begin
      assert (slope_ready === 1'b0 && est_valid === 1'b0 && frame_done === 1'b0)
      else $error("slope_ready, est_valid or frame_done high in compute reset");
    end
    reset_low_cycles <= rst_n === 1'b0 ? reset_low_cycles + 1 : 0;
    est_valid_q <= est_valid;
    est_ready_q <= est_ready;
    est_last_q <= est_last;
    est_data_q <= est_data;
    rst_n_q <= rst_n;
  end

  logic hresp_q = 1'b0;
  logic hreadyout_q = 1'b1;
  logic hresetn_q = 1'b0;
  bit idle_data_phase = 1'b0;
  int fabric_reset_low_cycles = 0;
  bit fabric_started = 1'b0;

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && hresetn_q === 1'b1) begin
      if (hresp === 1'b1 && hreadyout === 1'b1)
        assert (hresp_q === 1'b1 && hreadyout_q === 1'b0)
        else $error("ERROR response without its first cycle");
      if (hresp_q === 1'b1 && hreadyout_q === 1'b0)
        assert (hresp === 1'b1 && hreadyout === 1'b1)
        else $error("ERROR response not completed in its second cycle");
      if (idle_data_phase)
        assert (hreadyout === 1'b1 && hresp === 1'b0)
        else $error("IDLE, BUSY or unselected transfer without a zero-wait OKAY");
    end
    if (fabric_started)
      assert (!$isunknown({hreadyout, hresp}))
      else $error("unknown hreadyout or hresp");
    if (hresetn === 1'b0 && fabric_reset_low_cycles >= 4)
      assert (hreadyout === 1'b1 && hresp === 1'b0)
      else $error("slave not answering OKAY with hreadyout high in fabric reset");
    fabric_reset_low_cycles <= hresetn === 1'b0 ? fabric_reset_low_cycles + 1 : 0;

    // The interconnect's select is kept here and not in a process of its own,
    // because a new process moves the seeds of the bench's random streams.
    if (hresetn !== 1'b1)
      slave_selected <= 1'b0;
    else if (hready === 1'b1)
      slave_selected <= hsel === 1'b1;

    if (hresetn !== 1'b1)
      idle_data_phase <= 1'b0;
    else if (hready === 1'b1)
      idle_data_phase <= !(hsel === 1'b1 && htrans[1] === 1'b1);
    hresp_q <= hresp;
    hreadyout_q <= hreadyout;
    hresetn_q <= hresetn;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  bit ahb_lock = 1'b0;
  int ahb_waits = 0;
  bit ahb_first_after_reset = 1'b1;

  // One transfer at a time, driven and sampled on the falling edge so that no
  // rising edge sees a race. With start_now set, the address phase is driven at
  // once, which lets a transfer meet the first cycle after a reset.
  task automatic ahb_transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int response,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                              input bit start_now = 1'b0);
    int waits;
    while (ahb_lock)
      @(negedge hclk);
    ahb_lock = 1'b1;
    if (!start_now)
      @(negedge hclk);
    rdata = 'x;

    // address phase, taken on the next rising edge with hready high
    hsel = 1'b1;
    haddr = addr;
    htrans = trans;
    hwrite = write;
    hsize = size;
    waits = 0;
    while (hresetn === 1'b1 && hreadyout !== 1'b1 && waits < 4000) begin
      @(negedge hclk);
      waits++;
    end
    if (waits == 4000) begin
      fail($sformatf("AHB-Lite address phase to %h never taken", addr));
      response = HUNG;
      ahb_lock = 1'b0;
      return;
    end
    if (hresetn === 1'b1) begin
      @(posedge hclk);
      @(negedge hclk);
    end
    if (hresetn !== 1'b1) begin
      response = ABANDONED;
      ahb_first_after_reset = 1'b1;
      ahb_lock = 1'b0;
      return;
    end

    // data phase, ends on the next rising edge with hreadyout high
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : $urandom;
    waits = 0;
    forever begin
      if (hresetn !== 1'b1) begin
        response = ABANDONED;
        break;
      end
      if (hreadyout === 1'b1) begin
        rdata = hrdata;
        response = hresp === 1'b1 ? ERROR : OKAY;
        break;
      end
      waits++;
      if (waits == 4000) begin
        fail($sformatf("AHB-Lite transfer to %h hangs", addr));
        response = HUNG;
        break;
      end
      @(negedge hclk);
    end
    ahb_waits = waits;
    ahb_first_after_reset = response == ABANDONED;
    ahb_lock = 1'b0;
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABANDONED: return "abandoned in reset";
      default: return "hung";
    endcase
  endfunction

  // Register transfers have no wait states, except the first one after a
  // fabric reset, which may wait for an access that the reset cut off.
  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    int response;
    bit first;
    first = ahb_first_after_reset;
    ahb_transfer(1'b0, addr, '0, data, response);
    check(response == OKAY, $sformatf("read of register %h: %s", addr, response_name(response)));
    if (response == OKAY) begin
      check(first || ahb_waits == 0, $sformatf("read of register %h took %0d wait states", addr, ahb_waits));
      check(!$isunknown(data), $sformatf("read of register %h returned %h", addr, data));
    end
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    bit first;
    first = ahb_first_after_reset;
    ahb_transfer(1'b1, addr, data, unused, response);
    check(response == OKAY, $sformatf("write of register %h: %s", addr, response_name(response)));
    if (response == OKAY && addr != EVENTS_ADDR && !first)
      check(ahb_waits == 0, $sformatf("write of register %h took %0d wait states", addr, ahb_waits));
  endtask

  task automatic expect_response(input bit write, input logic [31:0] addr, input logic [31:0] data,
                                 input int expected, input string label, input logic [2:0] size = 3'd2,
                                 input bit start_now = 1'b0);
    logic [31:0] unused;
    int response;
    ahb_transfer(write, addr, data, unused, response, size, 2'b10, start_now);
    check(response == expected, $sformatf("%s (%s of %h): %s, expected %s", label, write ? "write" : "read", addr,
                                          response_name(response), response_name(expected)));
  endtask

  task automatic bank_read(input int bank, input int row, input int word, output logic [31:0] data,
                           output int response);
    ahb_transfer(1'b0, bank_addr(bank, row, word), '0, data, response);
  endtask

  task automatic bank_write(input int bank, input int row, input int word, input logic [31:0] data,
                            output int response);
    logic [31:0] unused;
    ahb_transfer(1'b1, bank_addr(bank, row, word), data, unused, response);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS_ADDR, status);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string label,
                             input longint unsigned limit = 20000);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(STATUS_ADDR, status);
      if (status[bit_index] === value)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %h)", label, bit_index, value,
                       limit, status));
        return;
      end
    end
  endtask

  task automatic expect_events(input logic [4:0] expected, input string label);
    logic [31:0] events;
    reg_read(EVENTS_ADDR, events);
    check(events === {27'd0, expected}, $sformatf("%s: EVENTS %h, expected %h", label, events, expected));
  endtask

  task automatic clear_events();
    reg_write(EVENTS_ADDR, 32'h1f);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (20) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (2) @(negedge hclk);
    fabric_started = 1'b1;
    repeat (8) @(negedge clk);
    compute_started = 1'b1;
    queue_flush();
    wait_status(COMPUTE_RESET, 1'b0, "leaving reset");
    wait_slopes_sent();
  endtask

  // ---------------------------------------------------------------------------
  // frame control

  longint unsigned start_cycle = 0;

  // start_cycle is the index of the rising edge that takes the pulse
  task automatic pulse_frame_start();
    @(negedge clk);
    frame_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic wait_frames_done(int count, string label, longint unsigned limit = 120000);
    longint unsigned start;
    start = cycle;
    while (frames_done < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: frame_done %0d not seen within %0d cycles", label, count, limit));
        return;
      end
    end
  endtask

  // No frame_done and no estimate beat may appear for a while.
  task automatic expect_no_frame(int cycles, string label);
    int done_before;
    done_before = frames_done;
    repeat (cycles) begin
      @(posedge clk);
      if (est_valid === 1'b1) begin
        fail({label, ": estimate beats from a frame that should not run"});
        return;
      end
    end
    check(frames_done == done_before, {label, ": frame_done from a frame that should not run"});
  endtask

  // ---------------------------------------------------------------------------
  // setup over AHB-Lite

  task automatic take_grant(string label = "grant");
    reg_write(CONTROL_ADDR, 32'h1);
    wait_status(GRANT, 1'b1, label, 200000);
  endtask

  task automatic release_grant(string label = "grant release");
    reg_write(CONTROL_ADDR, 32'h0);
    wait_status(GRANT, 1'b0, label);
  endtask

  // Back-to-back writes from the burst queues, each address phase overlapping
  // the data phase before it
  logic [31:0] burst_addr [$];
  logic [31:0] burst_data [$];

  task automatic ahb_write_burst(string label);
    int count;
    int errors;
    int waits;
    count = burst_addr.size();
    errors = 0;
    while (ahb_lock)
      @(negedge hclk);
    ahb_lock = 1'b1;
    @(negedge hclk);
    for (int n = 0; n <= count; n++) begin
      hsel = n < count;
      htrans = n < count ? 2'b10 : 2'b00;
      hwrite = n < count;
      hsize = 3'd2;
      if (n < count)
        haddr = burst_addr[n];
      waits = 0;
      while (hreadyout !== 1'b1 && waits < 4000) begin
        @(negedge hclk);
        waits++;
      end
      if (waits == 4000) begin
        fail($sformatf("%s: write %0d hangs", label, n - 1));
        break;
      end
      if (n > 0 && hresp === 1'b1)
        errors++;
      @(posedge hclk);
      @(negedge hclk);
      if (n < count)
        hwdata = burst_data[n];
    end
    ahb_first_after_reset = 1'b0;
    ahb_lock = 1'b0;
    check(errors == 0, $sformatf("%s: %0d of %0d writes got ERROR", label, errors, count));
    burst_addr.delete();
    burst_data.delete();
  endtask

  task automatic write_weights(int set);
    for (int w = 0; w < WEIGHT_WORDS; w++) begin
      burst_addr.push_back(WEIGHT_BASE + 32'(8 * w));
      burst_data.push_back(weight_words[set * WEIGHT_WORDS + w][31:0]);
      burst_addr.push_back(WEIGHT_BASE + 32'(8 * w + 4));
      burst_data.push_back(weight_words[set * WEIGHT_WORDS + w][63:32]);
    end
    ahb_write_burst("weight load");
  endtask

  // Word 3 of a row holds b, the pupil bit and the reserved bits.
  function automatic logic [31:0] pupil_word(int set, int bank, int row);
    return {reserved_pattern(bank, row), pupil_at(set, bank, row), 24'd0};
  endfunction

  task automatic write_pupil(int set, bit changed_only = 1'b0, int previous = 0);
    for (int bank = 0; bank < BANKS; bank++)
      for (int row = 0; row < FRAME_ROWS; row++) begin
        if (changed_only && pupil_at(set, bank, row) === pupil_at(previous, bank, row))
          continue;
        burst_addr.push_back(bank_addr(bank, row, 3));
        burst_data.push_back(pupil_word(set, bank, row));
      end
    ahb_write_burst("pupil load");
  endtask

  // The top byte of word 3 is the pupil bit and the reserved bits, which a frame
  // must never change.
  task automatic check_pupil_rows(int set, int count, string label);
    logic [31:0] data;
    int response;
    int bank;
    int row;
    for (int n = 0; n < count; n++) begin
      bank = n % BANKS;
      row = $urandom_range(FRAME_ROWS - 1);
      bank_read(bank, row, 3, data, response);
      check(response == OKAY, $sformatf("%s: read of bank %0d row %0d: %s", label, bank, row,
                                        response_name(response)));
      if (response == OKAY)
        check(data[31:24] === pupil_word(set, bank, row)[31:24],
              $sformatf("%s: bank %0d row %0d has pupil and reserved bits %h, expected %h", label, bank, row,
                        data[31:24], pupil_word(set, bank, row)[31:24]));
    end
  endtask

  task automatic setup(int pupil_set = 0, int weight_set = 0);
    logic [31:0] id;
    reset_both();
    reg_read(ID_ADDR, id);
    check(id[31:8] === 24'h534301 && id[7:0] >= 3 && id[7:0] <= 5, $sformatf("ID reads %h", id));
    take_grant("grant for the setup");
    write_weights(weight_set);
    write_pupil(pupil_set);
    release_grant();
  endtask

  // ---------------------------------------------------------------------------
  // shared steps

  task automatic load_events(string case_name, int frame, output logic [4:0] events);
    logic [7:0] value [1];
    string path;
    path = case_file(case_name, $sformatf("events%0d.hex", frame));
    events = '0;
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    value[0] = 'x;
    $readmemh(path, value);
    events = value[0][4:0];
  endtask

  function automatic string frame_file(string kind, int frame);
    return $sformatf("%s%0d.hex", kind, frame);
  endfunction

  task automatic require_frames(int count);
    check(frames_checked == count, $sformatf("%0d frames compared, expected %0d", frames_checked, count));
  endtask

  task automatic check_idle_status(bit warm, string label);
    logic [31:0] status;
    read_status(status);
    check(status[4:0] === 5'(warm << WARM), $sformatf("%s: STATUS %h, expected WARM %0d and nothing else",
                                                       label, status, warm));
  endtask

  // The status registers lag the clk side, so FRAME_COUNT is polled first.
  task automatic read_frame_registers(int count, output logic [31:0] frame_cycles,
                                      output logic [31:0] iteration_cycles, output logic [31:0] barrier_cycles);
    logic [31:0] frame_count;
    longint unsigned start;
    start = cycle;
    do begin
      reg_read(FRAME_COUNT_ADDR, frame_count);
    end while (frame_count < count && cycle - start < 2000);
    check(frame_count == count, $sformatf("FRAME_COUNT %0d, expected %0d", frame_count, count));
    reg_read(FRAME_CYCLES_ADDR, frame_cycles);
    reg_read(ITERATION_CYCLES_ADDR, iteration_cycles);
    reg_read(BARRIER_CYCLES_ADDR, barrier_cycles);
    check(barrier_cycles > 0 && barrier_cycles <= BARRIER_LIMIT,
          $sformatf("BARRIER_CYCLES %0d outside 1 to %0d", barrier_cycles, BARRIER_LIMIT));
    check(iteration_cycles > 0 && iteration_cycles * 8 < frame_cycles,
          $sformatf("ITERATION_CYCLES %0d against FRAME_CYCLES %0d", iteration_cycles, frame_cycles));
  endtask

  // The start point inside the design is not fixed by the documents, so the
  // register may sit a few cycles under the count from the frame_start edge.
  function automatic void check_frame_cycles(logic [31:0] frame_cycles, longint unsigned own, string label);
    check(frame_cycles + 4 >= own && frame_cycles <= own + 1,
          $sformatf("%s: FRAME_CYCLES %0d, bench count %0d", label, frame_cycles, own));
  endfunction

  task automatic run_frame(int expect_slot, string label, int count);
    expect_frame(expect_slot, label);
    pulse_frame_start();
    wait_frames_done(count, label);
  endtask

  task automatic plain_compute_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    forget_frames();
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    queue_flush();
    wait_status(COMPUTE_RESET, 1'b0, "leaving compute reset");
    wait_slopes_sent();
  endtask

  // ---------------------------------------------------------------------------
  // workload: three complete frames back to back, streams always ready

  task automatic test_workload();
    int slopes [3];
    int expected [3];
    logic [31:0] id;
    logic [31:0] frame_cycles;
    logic [31:0] iteration_cycles;
    logic [31:0] barrier_cycles;
    logic [4:0] events;
    longint unsigned own;
    longint unsigned own_largest;
    longint unsigned iteration_largest;
    watchdog_cycles = 320000;
    load_weights("workload", "weights.hex", 0);
    load_pupil("workload", "pupil0.hex", 0);
    for (int f = 0; f < 3; f++) begin
      load_slopes("workload", frame_file("frame", f), slopes[f]);
      load_expect("workload", frame_file("expect", f), expected[f]);
    end
    setup();
    reg_read(ID_ADDR, id);
    check_idle_status(1'b0, "before the first frame");

    for (int f = 0; f < 3; f++)
      queue_frame(slopes[f]);
    wait_slopes_taken(FRAME_BEATS);
    expect_frame(expected[0], "workload 0");
    pulse_frame_start();

    own_largest = 0;
    iteration_largest = 0;
    for (int f = 0; f < 3; f++) begin
      longint unsigned started;
      started = start_cycle;
      check(slopes_taken >= FRAME_BEATS * (f + 1), $sformatf("frame %0d started before its slopes were complete", f));
      wait_frames_done(f + 1, $sformatf("workload %0d", f));
      own = done_cycle - started;
      if (own > own_largest)
        own_largest = own;

      // next frame at once, registers of this one while it runs
      if (f < 2) begin
        expect_frame(expected[f + 1], $sformatf("workload %0d", f + 1));
        pulse_frame_start();
      end
      read_frame_registers(f + 1, frame_cycles, iteration_cycles, barrier_cycles);
      check_frame_cycles(frame_cycles, own, $sformatf("workload %0d", f));
      if (iteration_cycles > iteration_largest)
        iteration_largest = iteration_cycles;
      $display("frame %0d: %0d cycles (FRAME_CYCLES %0d), ITERATION_CYCLES %0d, BARRIER_CYCLES %0d", f, own,
               frame_cycles, iteration_cycles, barrier_cycles);
      load_events("workload", f, events);
      expect_events(events, $sformatf("after workload frame %0d", f));
    end

    check_pupil_rows(0, 96, "after the workload");
    check_idle_status(1'b1, "after the workload");
    require_frames(3);
    $display("FIGURE frame_cycles %0d", own_largest);
    $display("FIGURE iteration_cycles %0d", iteration_largest);
    $display("FIGURE lanes %0d", id[7:0]);
  endtask

  // ---------------------------------------------------------------------------
  // background bank reads

  bit reader_stop = 1'b0;
  bit reader_pause = 1'b0;
  bit reader_running = 1'b0;
  bit reader_busy = 1'b0;
  int reader_reads = 0;
  int reader_bank_reads [BANKS];
  int reader_gap_low = 20;
  int reader_gap_high = 220;
  int reader_pupil_set = 0;

  // Reads every bank in turn at random cycles, so that the bridge meets every
  // phase of the frames around it.
  task automatic random_bank_reads(int pupil_set);
    logic [31:0] data;
    int response;
    int bank;
    int row;
    int word;
    reader_running = 1'b1;
    reader_pupil_set = pupil_set;
    bank = 0;
    while (!reader_stop) begin
      repeat ($urandom_range(reader_gap_high, reader_gap_low)) @(negedge clk);
      if (reader_stop)
        break;
      if (reader_pause)
        continue;
      row = $urandom_range(FRAME_ROWS - 1);
      word = $urandom_range(3);
      reader_busy = 1'b1;
      bank_read(bank, row, word, data, response);
      reader_busy = 1'b0;
      check(response == OKAY, $sformatf("bank read of bank %0d row %0d: %s", bank, row, response_name(response)));
      if (response == OKAY && word == 3)
        check(data[31:24] === pupil_word(reader_pupil_set, bank, row)[31:24],
              $sformatf("bank %0d row %0d: pupil and reserved bits %h, expected %h", bank, row, data[31:24],
                        pupil_word(reader_pupil_set, bank, row)[31:24]));
      reader_reads++;
      reader_bank_reads[bank]++;
      bank = (bank + 1) % BANKS;
    end
    reader_running = 1'b0;
  endtask

  task automatic pause_reader();
    reader_pause = 1'b1;
    while (reader_busy)
      @(negedge clk);
  endtask

  task automatic stop_reader();
    reader_stop = 1'b1;
    while (reader_running)
      @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // bank and register access while idle

  function automatic int software_row(int bank);
    return 192 + 4 * bank + bank % 3;
  endfunction

  function automatic logic [31:0] software_word(int bank, int word);
    return {8'(bank), 8'(software_row(bank)), 8'(word), 8'h5a};
  endfunction

  task automatic idle_access_checks();
    logic [31:0] data;
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] row_words [4];
    int response;
    int read_waits_least;
    int read_waits_most;
    int write_waits_least;
    int write_waits_most;
    reg_read(ID_ADDR, id);
    read_waits_least = 4000;
    read_waits_most = 0;
    write_waits_least = 4000;
    write_waits_most = 0;

    // software rows of every bank with the grant
    // Each bank wrapper holds its own copy of the bridge's word, so every data bit of
    // every bank and word position is written and read back at 0 and at 1: first the
    // complement of the software words, then the words themselves.
    take_grant();
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int word = 0; word < 4; word++) begin
          burst_addr.push_back(bank_addr(bank, software_row(bank), word));
          burst_data.push_back(pass == 0 ? ~software_word(bank, word) : software_word(bank, word));
        end
      ahb_write_burst(pass == 0 ? "software rows, complement" : "software rows");
      for (int bank = 0; bank < BANKS; bank++)
        for (int word = 0; word < 4; word++) begin
          logic [31:0] expected;
          expected = pass == 0 ? ~software_word(bank, word) : software_word(bank, word);
          bank_read(bank, software_row(bank), word, data, response);
          check(response == OKAY && data === expected,
                $sformatf("bank %0d row %0d word %0d reads %h (%s), expected %h", bank, software_row(bank), word,
                          data, response_name(response), expected));
          read_waits_least = ahb_waits < read_waits_least ? ahb_waits : read_waits_least;
          read_waits_most = ahb_waits > read_waits_most ? ahb_waits : read_waits_most;
        end
    end

    // one word merged into a row, the rest kept, in the order of the bus
    bank_write(9, software_row(9), 2, 32'hdead_beef, response);
    bank_write(9, software_row(9), 0, 32'h0123_4567, response);
    for (int word = 0; word < 4; word++) begin
      bank_read(9, software_row(9), word, row_words[word], response);
      check(response == OKAY, "read of the software row of bank 9");
    end
    check(row_words[0] === 32'h0123_4567 && row_words[1] === software_word(9, 1) && row_words[2] === 32'hdead_beef &&
          row_words[3] === software_word(9, 3),
          $sformatf("bank 9 row %0d reads %h %h %h %h after two merged writes", software_row(9), row_words[3],
                    row_words[2], row_words[1], row_words[0]));
    bank_write(9, software_row(9), 2, software_word(9, 2), response);
    write_waits_least = ahb_waits;
    write_waits_most = ahb_waits;
    bank_write(9, software_row(9), 0, software_word(9, 0), response);
    write_waits_least = ahb_waits < write_waits_least ? ahb_waits : write_waits_least;
    write_waits_most = ahb_waits > write_waits_most ? ahb_waits : write_waits_most;
    release_grant();
    $display("bank access while idle: reads %0d to %0d wait states, writes %0d to %0d", read_waits_least,
             read_waits_most, write_waits_least, write_waits_most);

    // writes without the grant change nothing
    expect_response(1'b1, bank_addr(4, software_row(4), 1), 32'hffff_ffff, ERROR, "bank write without the grant");
    bank_read(4, software_row(4), 1, data, response);
    check(data === software_word(4, 1), $sformatf("bank 4 word 1 reads %h after a refused write", data));
    expect_response(1'b1, bank_addr(2, 40, 3), 32'h0, ERROR, "pupil write without the grant");
    expect_response(1'b1, WEIGHT_BASE + 32'(8 * 3), 32'h1234_5678, ERROR, "weight write without the grant");
    expect_response(1'b1, WEIGHT_BASE + 32'(8 * 100 + 4), 32'h0765_4321, ERROR, "weight write without the grant");

    // weight reads return zero
    ahb_transfer(1'b0, WEIGHT_BASE + 32'(8 * 5), '0, data, response);
    check(response == OKAY && data === 32'd0, $sformatf("weight read: %h (%s)", data, response_name(response)));

    // transfers that the slave refuses
    expect_response(1'b0, ID_ADDR, '0, ERROR, "byte read", 3'd0);
    expect_response(1'b0, STATUS_ADDR, '0, ERROR, "halfword read", 3'd1);
    expect_response(1'b1, CONTROL_ADDR, 32'h1, ERROR, "doubleword write", 3'd3);
    expect_response(1'b0, STATUS_ADDR + 2, '0, ERROR, "misaligned read");
    expect_response(1'b0, bank_addr(1, 3, 1) + 1, '0, ERROR, "misaligned bank read");
    expect_response(1'b0, 32'h0_0020, '0, ERROR, "read of an unlisted register");
    expect_response(1'b0, 32'h0_0400, '0, ERROR, "read of an unlisted address");
    expect_response(1'b1, 32'h0_0C00, 32'h1, ERROR, "write past the weight memory");
    expect_response(1'b0, 32'h0_8000, '0, ERROR, "read of an unlisted address");
    expect_response(1'b0, 32'h0_fffc, '0, ERROR, "read below the banks");
    reg_read(STATUS_ADDR, status);
    check(status[GRANT] === 1'b0, "a refused CONTROL write changed the grant");

    // the decoder ignores address bits above 16
    reg_read(32'hfffe_0000, data);
    check(data === id, $sformatf("ID through a high alias reads %h", data));

    // BUSY and IDLE transfers
    ahb_transfer(1'b0, STATUS_ADDR, '0, data, response, 3'd2, 2'b01);
    check(response == OKAY && ahb_waits == 0, "BUSY transfer without a zero-wait OKAY");
    ahb_transfer(1'b1, CONTROL_ADDR, 32'h1, data, response, 3'd2, 2'b00);
    check(response == OKAY && ahb_waits == 0, "IDLE transfer without a zero-wait OKAY");
    reg_read(CONTROL_ADDR, data);
    check(data === 32'd0, $sformatf("an IDLE transfer wrote CONTROL (%h)", data));
  endtask

  // ---------------------------------------------------------------------------
  // fabric reset

  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  task automatic register_traffic();
    logic [31:0] data;
    int response;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      ahb_transfer(1'b0, 32'(4 * $urandom_range(7)), '0, data, response);
      if (response == ABANDONED)
        break;
      check(response == OKAY, $sformatf("register read under traffic: %s", response_name(response)));
    end
    traffic_running = 1'b0;
  endtask

  // The first transfer is driven in the cycle in which hresetn rises, or delay
  // cycles of hclk later.
  task automatic fabric_reset(string label, bit first_write, logic [31:0] first_addr, logic [31:0] first_data,
                              output logic [31:0] first_read, input int low_cycles = 20, input int delay = 0);
    int response;
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_first_after_reset = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (low_cycles) @(negedge hclk);
    hresetn = 1'b1;
    repeat (delay) @(negedge hclk);
    ahb_transfer(first_write, first_addr, first_data, first_read, response, 3'd2, 2'b10, 1'b1);
    check(response == OKAY, $sformatf("%s: first transfer after the reset: %s", label, response_name(response)));
    check(ahb_waits <= FIRST_TRANSFER_WAITS, $sformatf("%s: first transfer after the reset took %0d wait states",
                                                       label, ahb_waits));
  endtask

  task automatic fabric_resets_in_frame(int pupil_set);
    logic [31:0] data;
    logic [31:0] status;
    bit inflight_done;

    // during a bank read
    pause_reader();
    inflight_done = 1'b0;
    fork
      begin
        logic [31:0] inflight_data;
        int inflight_response;
        bank_read(8, 20, 3, inflight_data, inflight_response);
        check(inflight_response == ABANDONED || inflight_response == OKAY,
              $sformatf("bank read across the fabric reset: %s", response_name(inflight_response)));
        inflight_done = 1'b1;
      end
    join_none
    repeat (2) @(negedge hclk);
    fabric_reset("fabric reset during a bank read", 1'b0, bank_addr(13, 140, 3), '0, data);
    check(data[31:24] === pupil_word(pupil_set, 13, 140)[31:24],
          $sformatf("first bank read after the fabric reset returned %h", data));
    check(inflight_done, "the bank read across the fabric reset never ended");

    // during register traffic
    repeat (700) @(negedge clk);
    traffic_stop = 1'b0;
    fork
      register_traffic();
    join_none
    repeat (37) @(negedge hclk);
    fabric_reset("fabric reset during register traffic", 1'b0, STATUS_ADDR, '0, status);
    check(!$isunknown(status), $sformatf("STATUS %h in the first read after the fabric reset", status));
    traffic_stop = 1'b1;
    while (traffic_running)
      @(negedge hclk);

    // the copy of STATUS is refreshed within a few cycles
    wait_status(BUSY, 1'b1, "STATUS.BUSY after the fabric reset", 400);
    reader_pause = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // test_mode: the reset synchronizers are bypassed

  // Rising edges of clk from a change of rst_n until slope_ready follows it. The
  // ingress must be waiting for a frame, so that slope_ready is high out of reset.
  task automatic time_compute_reset(string label, output int fall, output int rise);
    @(negedge clk);
    rst_n = 1'b0;
    fall = 0;
    while (slope_ready !== 1'b0 && fall < 40) begin
      @(negedge clk);
      fall++;
    end
    repeat (20) @(negedge clk);
    forget_frames();
    rst_n = 1'b1;
    rise = 0;
    while (slope_ready !== 1'b1 && rise < 40) begin
      @(negedge clk);
      rise++;
    end
    check(fall < 40 && rise < 40, $sformatf("%s: slope_ready did not follow rst_n", label));
    queue_flush();
    wait_status(COMPUTE_RESET, 1'b0, {label, ": leaving compute reset"});
    wait_slopes_sent();
  endtask

  // Test mode must take exactly the two synchronizer stages out of each reset
  // path, both when the reset falls and when it rises.
  task automatic reset_bypass_checks();
    logic [31:0] data;
    int compute_fall [2];
    int compute_rise [2];
    int fabric_waits [2];
    for (int mode = 0; mode < 2; mode++) begin
      @(negedge clk);
      test_mode = 1'(mode);
      time_compute_reset(mode ? "compute reset in test_mode" : "compute reset", compute_fall[mode],
                         compute_rise[mode]);
      fabric_reset(mode ? "fabric reset in test_mode" : "fabric reset", 1'b0, ID_ADDR, '0, data);
      fabric_waits[mode] = ahb_waits;
      @(negedge clk);
      test_mode = 1'b0;
    end
    $display("reset to slope_ready: %0d and %0d cycles, in test_mode %0d and %0d", compute_fall[0],
             compute_rise[0], compute_fall[1], compute_rise[1]);
    $display("wait states of the first transfer after hresetn: %0d, in test_mode %0d", fabric_waits[0],
             fabric_waits[1]);
    check(compute_fall[1] + 2 == compute_fall[0] && compute_rise[1] + 2 == compute_rise[0],
          "test_mode does not bypass the two stages of the rst_n synchronizer");
    check(fabric_waits[1] + 2 == fabric_waits[0],
          "test_mode does not bypass the two stages of the hresetn synchronizer");
    check_idle_status(1'b0, "after the resets in test_mode");
  endtask

  // ---------------------------------------------------------------------------
  // traffic: stalls from every source, bank access, fabric resets and frame control

  task automatic test_traffic();
    int slopes [3];
    int expected [2];
    logic [31:0] data;
    logic [31:0] status;
    longint unsigned blocked;
    int response;
    watchdog_cycles = 300000;
    load_weights("workload", "weights.hex", 0);
    load_pupil("workload", "pupil0.hex", 0);
    for (int f = 0; f < 3; f++)
      load_slopes("workload", frame_file("frame", f), slopes[f]);
    for (int f = 0; f < 2; f++)
      load_expect("workload", frame_file("expect", f), expected[f]);
    setup();

    // the first frame_start after reset finds no frame
    pulse_frame_start();
    expect_no_frame(1500, "frame_start with no frame after reset");
    expect_events(5'(1 << START_DISCARDED), "frame_start with no frame after reset");
    check_idle_status(1'b0, "after a discarded start");
    clear_events();
    expect_events(5'd0, "after clearing EVENTS");

    idle_access_checks();

    // a grant held while idle goes with a fabric reset
    take_grant();
    fabric_reset("fabric reset with the grant", 1'b0, CONTROL_ADDR, '0, data);
    check(data === 32'd0, $sformatf("CONTROL %h after a fabric reset", data));
    wait_status(GRANT, 1'b0, "grant after a fabric reset");

    reset_bypass_checks();

    // four frames with gaps, a slow estimate sink and bank reads all through
    est_ready_percent = 55;
    slope_gap_percent = 35;
    reader_stop = 1'b0;
    fork
      random_bank_reads(0);
    join_none
    for (int f = 0; f < 3; f++)
      queue_frame(slopes[f]);
    queue_frame(slopes[0]);

    // frame 0 starts on its 300th beat
    wait_slopes_taken(300);
    check(slopes_taken < FRAME_BEATS, "frame 0 was complete before its frame_start");
    expect_frame(expected[0], "traffic 0");
    pulse_frame_start();

    // refused writes in the right-hand side
    repeat (400) @(negedge clk);
    expect_response(1'b1, bank_addr(11, software_row(11), 3), 32'h0, ERROR, "bank write during a frame");
    expect_response(1'b1, bank_addr(6, 70, 3), 32'h0, ERROR, "pupil write during a frame");
    expect_response(1'b1, WEIGHT_BASE, 32'h0, ERROR, "weight write during a frame");

    // fabric resets with a grant request outstanding
    reg_write(CONTROL_ADDR, 32'h1);
    repeat (3000) @(negedge clk);
    fabric_resets_in_frame(0);
    reg_read(CONTROL_ADDR, data);
    check(data === 32'd0, $sformatf("CONTROL %h after the fabric resets", data));

    // frames 1 and 2 fill both halves behind frame 0, so frame 3 must wait
    wait_slopes_taken(3 * FRAME_BEATS, 60000);
    blocked = slopes_taken;
    repeat (1000) @(negedge clk);
    check(slopes_taken == blocked, $sformatf("%0d beats of a fourth frame taken while both halves were full",
                                             slopes_taken - blocked));
    check(frames_done == 0, "frame 0 ended before the overrun check, so the check proves nothing");

    // a grant request and a held start, then a second start that is dropped
    reg_write(CONTROL_ADDR, 32'h1);
    pulse_frame_start();
    repeat (40) @(negedge clk);
    read_status(status);
    check(status[GRANT] === 1'b0 && status[BUSY] === 1'b1 && status[START_PENDING] === 1'b1,
          $sformatf("STATUS %h during a frame with a grant request and a held start", status));
    pulse_frame_start();
    repeat (40) @(negedge clk);
    expect_events(5'(1 << START_OVERRUN), "second frame_start while one is held");
    clear_events();
    expect_response(1'b1, bank_addr(11, software_row(11), 3), 32'h0, ERROR,
                    "bank write during a frame with the grant requested");
    bank_read(11, software_row(11), 3, data, response);
    check(response == OKAY && data === software_word(11, 3),
          $sformatf("bank 11 word 3 reads %h during the frame", data));

    // the grant comes before the held start is acted on
    wait_frames_done(1, "traffic 0", 150000);
    wait_status(GRANT, 1'b1, "grant after the frame");
    read_status(status);
    check(status[BUSY] === 1'b0 && status[START_PENDING] === 1'b1,
          $sformatf("STATUS %h with the grant and a held start", status));
    bank_write(11, software_row(11), 3, 32'h7777_0000, response);
    check(response == OKAY, "bank write with the grant after a frame");
    bank_read(11, software_row(11), 3, data, response);
    check(data === 32'h7777_0000, $sformatf("bank 11 word 3 reads %h after a write with the grant", data));
    expect_no_frame(1000, "frame_start held by the grant");

    // the release lets the held start run frame 1, and frame 3 moves into
    // the half of frame 0
    expect_frame(expected[1], "traffic 1");
    release_grant();
    wait_slopes_taken(4 * FRAME_BEATS, 30000);
    check(frames_done == 1, "frame 3 was taken only after frame 1 ended");
    wait_frames_done(2, "traffic 1", 150000);

    stop_reader();
    est_ready_percent = 100;
    slope_gap_percent = 0;
    $display("bank reads during the frames: %0d", reader_reads);
    for (int bank = 0; bank < BANKS; bank++)
      check(reader_bank_reads[bank] >= 10, $sformatf("only %0d reads of bank %0d", reader_bank_reads[bank], bank));
    expect_events(5'd0, "after the traffic frames");
    check_pupil_rows(0, 64, "after the traffic frames");
    require_frames(2);
  endtask

  // ---------------------------------------------------------------------------
  // compute reset

  task automatic compute_reset(string label, bit access_in_flight = 1'b0);
    logic [31:0] data;
    int inflight_response;
    bit inflight_done;
    longint unsigned fell;

    // a bank read waiting when rst_n falls
    inflight_done = 1'b0;
    if (access_in_flight) begin
      fork
        begin
          logic [31:0] inflight_data;
          bank_read(3, 45, 3, inflight_data, inflight_response);
          inflight_done = 1'b1;
        end
      join_none
      repeat (2) @(posedge hclk);
    end

    @(negedge clk);
    rst_n = 1'b0;
    fell = cycle;
    if (access_in_flight) begin
      while (!inflight_done)
        @(posedge clk);
      check(inflight_response == ERROR,
            $sformatf("%s: bank read waiting when rst_n fell: %s", label, response_name(inflight_response)));
    end

    // the clk side refuses every access in reset
    wait_status(COMPUTE_RESET, 1'b1, {label, ": STATUS.COMPUTE_RESET"});
    expect_response(1'b0, bank_addr(5, 10, 3), '0, ERROR, {label, ": bank read in compute reset"});
    expect_response(1'b1, bank_addr(5, 200, 0), 32'h0bad_0bad, ERROR, {label, ": bank write in compute reset"});
    expect_response(1'b1, WEIGHT_BASE + 32'(8 * 7), 32'h0bad_0bad, ERROR, {label, ": weight write in compute reset"});
    expect_response(1'b1, EVENTS_ADDR, 32'h1f, ERROR, {label, ": EVENTS write in compute reset"});
    pulse_frame_start();
    while (cycle - fell < 24)
      @(negedge clk);

    @(negedge clk);
    forget_frames();
    rst_n = 1'b1;

    // An access in the first cycle after the reset meets a clk side that is
    // still in reset, because rst_n passes two synchronizer stages first.
    expect_response(1'b0, bank_addr(12, 77, 3), '0, ERROR, {label, ": bank read in the first cycle after rst_n"},
                    3'd2, 1'b1);

    if (slope_queue.size() == 0)
      queue_flush();
    wait_status(COMPUTE_RESET, 1'b0, {label, ": leaving compute reset"});
    check_idle_status(1'b0, {label, ": after the reset"});
    expect_events(5'd0, {label, ": after the reset"});
    reg_read(FRAME_COUNT_ADDR, data);
    check(data === 32'd0, $sformatf("%s: FRAME_COUNT %0d after the reset", label, data));
  endtask


  // ---------------------------------------------------------------------------
  // status across fabric resets

  // Only the first transfer after the release can find copies that the reset
  // cleared, so each reset gets one such read. The read after it checks the rule
  // of no wait states.
  task automatic status_after_fabric_reset(logic [31:0] addr, string name, logic [31:0] expected, int delay,
                                           output int waits);
    logic [31:0] first;
    logic [31:0] again;
    string label;
    label = $sformatf("%s read %0d cycles after hresetn", name, delay);
    fabric_reset(label, 1'b0, addr, '0, first, 16, delay);
    waits = ahb_waits;
    $display("wait states of the first status read after hresetn: %0d (%s)", waits, label);
    check(first === expected, $sformatf("%s: %h, expected %h as before the reset", label, first, expected));
    reg_read(addr, again);
    check(again === expected, $sformatf("%s, second read: %h, expected %h", label, again, expected));
  endtask

  // The block must be idle without the grant, so that no status value moves.
  task automatic status_across_fabric_resets();
    logic [31:0] addresses [6];
    string names [6];
    logic [31:0] values [6];
    logic [31:0] events;
    longint unsigned start;
    int waits;
    int waits_most;
    addresses = '{STATUS_ADDR, EVENTS_ADDR, FRAME_COUNT_ADDR, FRAME_CYCLES_ADDR, ITERATION_CYCLES_ADDR,
                  BARRIER_CYCLES_ADDR};
    names = '{"STATUS", "EVENTS", "FRAME_COUNT", "FRAME_CYCLES", "ITERATION_CYCLES", "BARRIER_CYCLES"};

    // a discarded start on top of a completed frame
    pulse_frame_start();
    start = cycle;
    do begin
      reg_read(EVENTS_ADDR, events);
    end while (events[START_DISCARDED] !== 1'b1 && cycle - start < 2000);
    expect_events(5'(1 << START_DISCARDED), "frame_start with no frame before the fabric resets");
    check_idle_status(1'b1, "before the fabric resets");
    for (int n = 0; n < 6; n++) begin
      reg_read(addresses[n], values[n]);
      check(values[n] != 0, $sformatf("%s reads zero before the fabric resets", names[n]));
    end

    // EVENTS at every delay of the first read, then the others at once
    waits_most = 0;
    for (int delay = 0; delay <= 16; delay++) begin
      status_after_fabric_reset(EVENTS_ADDR, "EVENTS", events, delay, waits);
      waits_most = waits > waits_most ? waits : waits_most;
    end
    for (int n = 0; n < 6; n++) begin
      if (addresses[n] == EVENTS_ADDR)
        continue;
      status_after_fabric_reset(addresses[n], names[n], values[n], 0, waits);
      waits_most = waits > waits_most ? waits : waits_most;
    end
    $display("wait states of the first status read after hresetn: %0d at most", waits_most);
  endtask

  // ---------------------------------------------------------------------------
  // fabric resets under a waiting transfer

  localparam int WAITING_BANK_READ    = 0;
  localparam int WAITING_BANK_WRITE   = 1;
  localparam int WAITING_EVENTS_WRITE = 2;

  // Bits 4:0 of the kept word are neither 0x00 nor 0x1f, the two values that hwdata
  // carries in these resets, so a write of hwdata always shows.
  localparam logic [31:0] UNLISTED_ADDR = 32'h0_0400;
  localparam logic [31:0] KEPT_WORD     = 32'h4c33_7a1b;

  function automatic string waiting_name(int kind);
    case (kind)
      WAITING_BANK_READ: return "bank read";
      WAITING_BANK_WRITE: return "bank write";
      default: return "EVENTS write";
    endcase
  endfunction

  // A frame_start with no frame queued sets START_DISCARDED.
  task automatic set_start_discarded(string label);
    logic [31:0] events;
    longint unsigned start;
    pulse_frame_start();
    start = cycle;
    do begin
      reg_read(EVENTS_ADDR, events);
    end while (events[START_DISCARDED] !== 1'b1 && cycle - start < 2000);
    check(events[START_DISCARDED] === 1'b1, $sformatf("%s: START_DISCARDED not set (EVENTS %h)", label, events));
  endtask

  // hresetn falls fall cycles into the data phase of a crossing transfer, and the
  // master in reset then drives an IDLE write to idle_addr. The waiting transfer may
  // still be carried out with the hwdata of the reset, so a waiting EVENTS write gets
  // bits 4:0 clear and cannot take START_DISCARDED. The others get them set, so that
  // any EVENTS clear sent for the idle bus does.
  task automatic reset_under_wait(int kind, logic [31:0] idle_addr, bit granted, int offset, int fall);
    logic [31:0] idle_data;
    logic [31:0] data;
    logic [31:0] events;
    int response;
    bit waiting;
    string label;
    label = $sformatf("fabric reset %0d cycles into a waiting %s from offset %0d, idle bus at %h", fall,
                      waiting_name(kind), offset, idle_addr);
    if (granted)
      label = {label, " with the grant"};
    idle_data = $urandom;
    idle_data[4:0] = kind == WAITING_EVENTS_WRITE ? 5'h00 : 5'h1f;

    if (granted)
      take_grant(label);
    repeat (offset) @(negedge hclk);

    // the waiting transfer
    fork
      begin
        logic [31:0] unused;
        int unused_response;
        case (kind)
          WAITING_BANK_READ: bank_read(1, 220, 0, unused, unused_response);
          WAITING_BANK_WRITE: bank_write(1, 220, 0, 32'h1357_9bdf, unused_response);
          default: ahb_transfer(1'b1, EVENTS_ADDR, 32'h0, unused, unused_response);
        endcase
      end
    join_none
    @(posedge hclk iff hsel === 1'b1 && hready === 1'b1);
    repeat (fall) @(negedge hclk);
    waiting = hreadyout === 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = idle_addr;
    hwrite = 1'b1;
    hwdata = idle_data;
    check(waiting, {label, ": the transfer was no longer waiting"});
    repeat (16) @(negedge hclk);
    hresetn = 1'b1;

    // kept word and EVENTS
    bank_read(9, 231, 2, data, response);
    check(response == OKAY, $sformatf("%s: first transfer after the reset: %s", label, response_name(response)));
    check(ahb_waits <= FIRST_TRANSFER_WAITS, $sformatf("%s: first transfer after the reset took %0d wait states",
                                                       label, ahb_waits));
    check(data === KEPT_WORD, $sformatf("%s: bank 9 row 231 word 2 reads %h, expected %h", label, data, KEPT_WORD));
    reg_read(EVENTS_ADDR, events);
    check(events === 32'(1 << START_DISCARDED), $sformatf("%s: EVENTS %h, expected %h", label, events,
                                                          32'(1 << START_DISCARDED)));

    // Restore what a failure lost, so that the next case stands alone.
    if (data !== KEPT_WORD) begin
      take_grant(label);
      bank_write(9, 231, 2, KEPT_WORD, response);
      release_grant(label);
    end
    if (events[START_DISCARDED] !== 1'b1)
      set_start_discarded(label);
  endtask

  // The access waits behind a status poll of 8 cycles, so each setup starts it on
  // eight successive cycles and drops hresetn 1 to 4 cycles into its data phase in
  // turn. The fall then meets every other cycle of the poll twice.
  task automatic fabric_resets_under_waits();
    int kinds [6];
    logic [31:0] idle_addresses [6];
    bit granted [6];
    logic [31:0] kept_addr;
    logic [31:0] data;
    int response;
    kept_addr = bank_addr(9, 231, 2);
    kinds = '{WAITING_BANK_READ, WAITING_BANK_WRITE, WAITING_EVENTS_WRITE, WAITING_BANK_READ, WAITING_BANK_WRITE,
              WAITING_BANK_READ};
    idle_addresses = '{kept_addr, kept_addr, kept_addr, STATUS_ADDR, UNLISTED_ADDR, UNLISTED_ADDR};
    granted = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};

    take_grant("grant for the kept word");
    bank_write(9, 231, 2, KEPT_WORD, response);
    bank_read(9, 231, 2, data, response);
    check(response == OKAY && data === KEPT_WORD, $sformatf("bank 9 row 231 word 2 reads %h after its write", data));
    release_grant();
    set_start_discarded("before the fabric resets under waits");

    default_slave_model = 1'b1;
    for (int n = 0; n < 6; n++)
      for (int offset = 0; offset < 8; offset++)
        reset_under_wait(kinds[n], idle_addresses[n], granted[n], offset, 1 + offset % 4);
    default_slave_model = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // recovery: compute resets in every phase, weight rewrites racing frame_start,
  // status across fabric resets and fabric resets under waiting transfers

  // Weights written with the grant and frame_start around the release: the
  // frame must use the new weights.
  task automatic release_race(int next, int offset, int expect_slot, int count);
    string label;
    label = $sformatf("release race at %0d cycles", offset);
    take_grant();
    write_weights(next);
    expect_frame(expect_slot, label);
    fork
      reg_write(CONTROL_ADDR, 32'h0);
      begin
        repeat (offset) @(negedge clk);
        pulse_frame_start();
      end
    join
    wait_frames_done(count, label, 150000);
  endtask

  // frame_start around the grant request: the frame may run first with the old
  // weights, or be held and run with the new ones.
  task automatic request_race(int old_slot, int next, int new_slot, int offset, int count);
    string label;
    label = $sformatf("request race at %0d cycles", offset);
    expect_frame(old_slot, label, new_slot);
    fork
      reg_write(CONTROL_ADDR, 32'h1);
      begin
        repeat (offset) @(negedge clk);
        pulse_frame_start();
      end
    join
    wait_status(GRANT, 1'b1, label, 200000);
    write_weights(next);
    release_grant();
    wait_frames_done(count, label, 150000);
    if (last_outcome != 0)
      $display("%s: the frame ran with the %s weights", label, last_outcome == 1 ? "old" : "new");
  endtask

  task automatic test_recovery();
    int slopes [2];
    int cold [2];
    watchdog_cycles = 400000;
    load_weights("workload", "weights.hex", 0);
    load_weights("weights_b", "weights_b.hex", 1);
    load_pupil("workload", "pupil0.hex", 0);
    for (int f = 0; f < 2; f++)
      load_slopes("workload", frame_file("frame", f), slopes[f]);
    load_expect("workload", "cold0.hex", cold[0]);
    load_expect("weights_b", "expect0.hex", cold[1]);
    setup();

    // reset in the right-hand side of frame 0, with frame 1 half streamed
    queue_frame(slopes[0]);
    wait_slopes_taken(FRAME_BEATS);
    expect_frame(-1, "frame lost in the right-hand side");
    pulse_frame_start();
    queue_frame(slopes[1]);
    wait_slopes_taken(FRAME_BEATS + 1000);
    compute_reset("reset in the right-hand side");

    // the rest of frame 1 is dropped, so the next frame is frame 0 from cold
    queue_frame(slopes[0]);
    wait_slopes_sent();
    release_race(1, 0, cold[1], 1);

    // reset in an operator pass, with a bank read waiting
    queue_frame(slopes[0]);
    wait_slopes_sent();
    expect_frame(-1, "frame lost in an operator pass");
    pulse_frame_start();
    repeat (9000) @(negedge clk);
    compute_reset("reset in an operator pass", 1'b1);
    check_pupil_rows(0, 48, "after a reset in an operator pass");
    queue_frame(slopes[0]);
    wait_slopes_sent();
    release_race(0, 7, cold[0], 2);

    // reset in the output pass, with the estimate stream stalling
    queue_frame(slopes[0]);
    wait_slopes_sent();
    est_ready_percent = 50;
    expect_frame(-1, "frame lost in the output pass");
    pulse_frame_start();
    while (est_beat < 300)
      @(negedge clk);
    compute_reset("reset in the output pass");
    est_ready_percent = 100;
    queue_frame(slopes[0]);
    wait_slopes_sent();
    request_race(cold[0], 1, cold[1], 3, 3);

    // a start well after the release
    plain_compute_reset();
    queue_frame(slopes[0]);
    wait_slopes_sent();
    release_race(0, 20, cold[0], 4);

    check_pupil_rows(0, 96, "after the compute resets");
    status_across_fabric_resets();
    fabric_resets_under_waits();
    require_frames(4);
  endtask

  // ---------------------------------------------------------------------------
  // cases: slope_last early and late, pupil change, saturation, small values and
  // zero divisors, with back-to-back bank reads through every frame

  // A read every 30 cycles or so puts the bridge's one-cycle stalls on every
  // kind of slot, the few cycles of each step-size reduction included.
  task automatic case_frame(int expect_slot, string label, int count);
    reader_pause = 1'b0;
    run_frame(expect_slot, label, count);
    pause_reader();
  endtask

  task automatic run_case_frame(string case_name, int frame, int expect_slot, int count);
    logic [4:0] events;
    case_frame(expect_slot, $sformatf("%s %0d", case_name, frame), count);
    load_events(case_name, frame, events);
    expect_events(events, $sformatf("after %s frame %0d", case_name, frame));
    clear_events();
  endtask

  task automatic test_cases();
    int short_slopes [2];
    int short_expected [2];
    int slopes [2];
    int long_expected;
    int pupil_expected;
    int saturate_slopes [2];
    int saturate_expected [2];
    int small_slopes;
    int small_expected;
    int zero_slopes [2];
    int zero_expected [2];
    watchdog_cycles = 650000;
    load_weights("short", "weights.hex", 0);
    load_weights("saturate", "weights.hex", 1);
    load_weights("zero", "weights.hex", 2);
    load_weights("small", "weights.hex", 3);
    load_pupil("short", "pupil0.hex", 0);
    load_pupil("pupil_change", "pupil1.hex", 1);
    for (int f = 0; f < 2; f++) begin
      load_slopes("short", frame_file("frame", f), short_slopes[f]);
      load_expect("short", frame_file("expect", f), short_expected[f]);
      load_slopes("workload", frame_file("frame", f), slopes[f]);
      load_slopes("saturate", frame_file("frame", f), saturate_slopes[f]);
      load_expect("saturate", frame_file("expect", f), saturate_expected[f]);
      load_slopes("zero", frame_file("frame", f), zero_slopes[f]);
      load_expect("zero", frame_file("expect", f), zero_expected[f]);
    end
    load_slopes("small", "frame0.hex", small_slopes);
    load_expect("small", "expect0.hex", small_expected);
    load_expect("workload", "cold0.hex", long_expected);
    load_expect("pupil_change", "expect1.hex", pupil_expected);
    setup();

    reader_gap_low = 0;
    reader_gap_high = 6;
    reader_pause = 1'b1;
    reader_stop = 1'b0;
    fork
      random_bank_reads(0);
    join_none

    // slope_last on beat 999, then a normal frame warm from the short one
    queue_frame(short_slopes[0], 1000);
    queue_frame(short_slopes[1]);
    wait_slopes_taken(1000);
    run_case_frame("short", 0, short_expected[0], 1);
    wait_slopes_taken(1000 + FRAME_BEATS);
    run_case_frame("short", 1, short_expected[1], 2);

    // a frame 37 beats too long, from cold, then frame 1 on a changed pupil
    plain_compute_reset();
    queue_frame(slopes[0], FRAME_BEATS + 37);
    queue_frame(slopes[1]);
    wait_slopes_taken(1000 + 3 * FRAME_BEATS + 37);
    repeat (20) @(negedge clk);
    expect_events(5'(1 << SLOPE_LAST_LATE), "after the long frame arrived");
    clear_events();
    case_frame(long_expected, "long frame", 3);
    expect_events(5'd0, "after the long frame");
    take_grant();
    write_pupil(1, 1'b1, 0);
    release_grant();
    reader_pupil_set = 1;
    run_case_frame("pupil_change", 1, pupil_expected, 4);
    check_pupil_rows(1, 64, "after the pupil change");

    // saturation, with the first pupil back
    plain_compute_reset();
    take_grant();
    write_weights(1);
    write_pupil(0, 1'b1, 1);
    release_grant();
    reader_pupil_set = 0;
    queue_frame(saturate_slopes[0]);
    queue_frame(saturate_slopes[1]);
    wait_slopes_taken(1000 + 5 * FRAME_BEATS + 37);
    run_case_frame("saturate", 0, saturate_expected[0], 5);
    run_case_frame("saturate", 1, saturate_expected[1], 6);

    // Zero slopes with slope_last on beat 507, the end of word 126, sent only once the
    // frame has run into the end of what came before. The reader first needs word 126
    // for the beat of slopes 2,028 to 2,036 (layer 0, sensor 1, y row 0), which runs on
    // into word 127, so it waits there and sees the frame end while holding that beat.
    // Half 0 still holds saturate frame 0, and the slopes of word 127 on that beat reach
    // pupil points through sensor 1's weight, so any of them taken as written shows in x.
    plain_compute_reset();
    take_grant();
    write_weights(0);
    release_grant();
    queue_frame(zero_slopes[0], 504, 504);
    wait_slopes_sent();
    reader_pause = 1'b0;
    expect_frame(zero_expected[0], "zero slopes with a held end");
    pulse_frame_start();
    repeat (3000) @(negedge clk);
    queue_frame(zero_slopes[0], 508, 507, 504);
    wait_frames_done(7, "zero slopes with a held end");
    pause_reader();
    expect_events(5'(1 << SLOPE_LAST_EARLY), "after the frame with a held end");
    clear_events();

    // Small values, with slope_last on beat 1,001. Word 251 of half 0 still
    // holds saturate frame 0, which the reader must read as zero.
    plain_compute_reset();
    take_grant();
    write_weights(3);
    release_grant();
    queue_frame(small_slopes, 1002);
    wait_slopes_sent();
    run_case_frame("small", 0, small_expected, 8);

    // zero divisors
    plain_compute_reset();
    take_grant();
    write_weights(2);
    release_grant();
    queue_frame(zero_slopes[0]);
    queue_frame(zero_slopes[1]);
    wait_slopes_taken(1000 + 7 * FRAME_BEATS + 37 + 508 + 1002);
    run_case_frame("zero", 0, zero_expected[0], 9);
    run_case_frame("zero", 1, zero_expected[1], 10);

    stop_reader();
    $display("bank reads during the case frames: %0d", reader_reads);
    check(reader_reads >= 10 * 1000, $sformatf("only %0d bank reads during the case frames", reader_reads));

    // every frame has run, so a further start finds none
    pulse_frame_start();
    expect_no_frame(1500, "frame_start with no frame left");
    expect_events(5'(1 << START_DISCARDED), "frame_start with no frame left");

    check_pupil_rows(0, 64, "after the cases");
    require_frames(10);
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "recovery": test_recovery();
      "cases": test_cases();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
