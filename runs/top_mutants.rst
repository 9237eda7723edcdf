Top mutant draw: the flattened top in Verilator
===============================================

The mutant check reads the top's RTL with Yosys into one flat module, keeps the
tiles as written, writes the result back as Verilog and runs the testbench on it in
Verilator. Before any mutant is drawn, every run must pass with no mutant on. At
commit c129636 all four failed, so the top had no mutant figures at all::

    signoff run signoff/seaspray_top.toml --only lock,design,bench,mutants -j 4

    BENCH FAIL workload at cycle 152875: frame workload 0: 616 beats differ (0 with
    unknown bits), the first is beat 13 (row 3 of banks 4 to 7), 000000000000000000000000,
    expected fda1e7fd772f000000000000
    BENCH FAIL traffic at cycle 115840: bank 0 row 192 word 1 reads 00000000 (OKAY)

The RTL itself passes in the same bench (the bench check, eight of eight items).

Cause
-----

We rebuilt the failing bench by hand from the check's own command lines and added an
observer on the bank bridge and on bank 0's macro pins. The first AHB-Lite bank write
of the workload run (the pupil word of bank 0, row 0, word 3, at cycle 1237) already
differs, while the bridge's registered ``wdata`` and ``word`` agree::

    RTL   wdata 0a000000 word 3  placed 0a000000000000000000000000000000  wd_in 0a000000000000000000000000000000
    flat  wdata 0a000000 word 3  placed 0000000000000000000000000a000000  wd_in 00000000000000000000000000000000

Here ``placed`` is the written word shifted to its place in the row. The merge in
rtl/seaspray_bank_bridge.sv (``merged[32 * word +: 32] = wdata``) becomes a Yosys
``$shiftx`` with the offset ``-32 * word``. In the flat netlist it is written as::

    assign _2241_ = _6009_[$signed(_2240_) +: 128];

which is a legal select of 128 bits from a 32-bit vector with a negative base. The
in-range bits must read as the vector's own bits and the rest as X (IEEE 1800-2017,
section 11.5.1). Verilator 5.046 instead returns the vector in bits 31:0 for every
negative base, and warns only with SELRANGE. The mask then clears the old word and
nothing takes its place, so every write of words 1 to 3 over AHB-Lite stores zero.
The pupil bits live in word 3, so all pupil rows read as outside the pupil and the
frames come out zero.

The same fault shows in a few lines:

.. code-block:: systemverilog

    module top;
      reg  [31:0]  a = 32'hdeadbeef;
      reg  [1:0]   word;
      wire [33:0]  offset = -{word, 5'h00};
      wire [127:0] y = a[$signed(offset) +: 128];
      initial for (int i = 0; i < 4; i++) begin
        word = i;
        #1 $display("word %0d: %h", word, y);
      end
    endmodule

.. list-table::
   :header-rows: 1

   * - word
     - Icarus Verilog 13 and the four-state simulator
     - Verilator 5.046
   * - 0
     - ``xxxxxxxxxxxxxxxxxxxxxxxxdeadbeef``
     - ``000000000000000000000000deadbeef``
   * - 1
     - ``xxxxxxxxxxxxxxxxdeadbeefxxxxxxxx``
     - ``000000000000000000000000deadbeef``
   * - 3
     - ``deadbeefxxxxxxxxxxxxxxxxxxxxxxxx``
     - ``000000000000000000000000deadbeef``

This is why the flat netlist passed in the four-state simulator. The testbench's
drives, the clock gate model, the SRAM models and the two-clock register file play no
part. With only that one line of the flat netlist rewritten as a shift
(``$signed(_2240_) < 0 ? {96'd0, _6009_} << -_2240_ : {96'd0, _6009_} >> _2240_``),
all four runs pass. It is the only select with a signed base in the netlist.

Fix
---

The bridge now puts the word in through a loop with constant offsets, which Yosys
reads as four multiplexers with no negative select. We proved the new bridge equal to
the old one in Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``)::

    Found 501 $equiv cells in equiv:
      Of those cells 501 are proven and 0 are unproven.

The same proof against a copy with words 0 and 1 swapped fails with 128 unproven
cells, so it can fail. No unit's function changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - c129636
     - 301f4d7 (the fix)
   * - unmutated runs on the flat top
     - 0 of 4 pass
     - 4 of 4 pass
   * - bench on the RTL
     - 8 of 8 items
     - 8 of 8 items
   * - all-logic draw (bar 85%)
     - not drawn
     - 24 of 30 caught (80%), 4 replaced as proved equivalent
   * - control draw (bar 70%)
     - not drawn
     - 17 of 20 caught (85%), 1 replaced as proved equivalent
   * - check time at -j 4
     - 172 s
     - 598 s
   * - largest memory of the check
     - not measured
     - 1.6 GB (the bench's compile)

The control draw passes and the all-logic draw fails by two mutants. The tiles stay
out of the draw (they have their own). These nine survive and each still needs a
test that sees it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 0
     - all
     - rtl/seaspray_sequencer.sv:386, bit 2 of ``STEP_TAP`` inverted in ``tap == 7'(STEP_TAP)`` (``step_now``)
   * - 11
     - all
     - rtl/seaspray_step.sv:33, ``!stall && step_go`` inverted (``operation``)
   * - 19
     - all
     - rtl/seaspray_reset_sync.sv:17, ``test_mode`` stuck at 0 in the reset bypass
   * - 22
     - all
     - rtl/seaspray_slope_reader.sv:117, bit 0 of 16 inverted in ``slope_position >= 5'd16`` (``beat_high``)
   * - 25
     - all
     - rtl/seaspray_handshake_request.sv:109, the ``!peer_alive`` branch always taken (``done``)
   * - 33
     - all
     - rtl/seaspray_control.sv:142, ``!stall`` stuck at 1 in ``ev_step_saturated && !stall``
   * - 97
     - control
     - rtl/seaspray_sequencer.sv:462, ``count == 10'd2`` inverted (``reader_finished``)
   * - 99
     - control
     - rtl/seaspray_reduce.sv:40, ``stall`` stuck at 0 (``sum_valid``)
   * - 100
     - control
     - rtl/seaspray_divider.sv:137, ``running`` inverted (``dividend_low``)

Not run here: coverage, the gate-level runs and every layout check. The mutant
figures rest on the RTL only.

The pipelined top moved the word merge from the bridge into each bank wrapper
(``rtl/seaspray_bank_ram.sv``), where it came back with a variable offset. It now
uses the same loop of constant offsets. Yosys proved the wrapper equal to the one
with the variable offset (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``,
with the SRAM as a black box): 739 of 739 ``$equiv`` cells proven. A copy that puts
each word at the mirrored offset left 128 cells unproven and failed.
