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

The control draw passed and the all-logic draw failed by two mutants. The tiles stay
out of the draw (they have their own). Nine mutants survived:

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
     - rtl/seaspray_reset_sync.sv:17, ``test_mode`` stuck at 0 in the reset bypass of ``u_reset``
   * - 22
     - all
     - rtl/seaspray_slope_reader.sv:117, bit 0 of 16 inverted in ``slope_position >= 5'd16`` (``beat_high``)
   * - 25
     - all
     - rtl/seaspray_handshake_request.sv:109, the match of state WAIT stuck at 1 for ``done``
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

Survivors answered
------------------

We ran the draw again at bb57401 (run m1) and got the same nine. For each one we read
its cell in the mutated netlist, worked out what it changes at the ports, and then
either wrote the stimulus that shows it or argued below that no legal input does.
The mutated netlist of m1 also served to try each new test on its mutant before the
draw was repeated (runs m2 at f450a9a and m3 at 44638b2).

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Answer
   * - 19
     - the ``clk`` reset keeps its two synchronizer stages in test mode
     - caught in ``traffic`` by the reset timing with and without ``test_mode``
   * - 22
     - place 12 of a reader beat (the last of 13 slopes) is filed under the wrong word
       when it is the first slope of the next word
     - caught in ``cases`` by the new case ``small``
   * - 99
     - a stall in the reduction lets ``sum_valid`` run ahead of the sum
     - caught in ``cases``, which now reads the banks about every 30 cycles through
       every frame
   * - 100
     - the dividend's low bits are shifted in as bits 3:2 twelve times over
     - caught in ``cases`` by the new case ``small``
   * - 0
     - each RR0 and ALPHA step starts four cycles later
     - survives: a latency of 36 cycles a frame, inside the budget
   * - 11, 25, 33, 97
     - see below
     - survive: no change at the ports under the top's own units

New tests
~~~~~~~~~

**Reset bypass (19).** The plan synchronizes each reset with two registers and
bypasses them in test mode. The traffic run now resets both domains twice while
idle, once with ``test_mode`` low and once high, and requires test mode to be
exactly two cycles faster both ways: from ``rst_n`` to ``slope_ready`` as it falls
and as it rises, and in the wait states of the first AHB-Lite transfer after
``hresetn``. The RTL gives 4 and 4 cycles, 2 and 2 in test mode, and 5 wait states,
3 in test mode. Mutant 19 gives::

    reset to slope_ready: 4 and 4 cycles, in test_mode 4 and 4
    BENCH FAIL traffic at cycle 118865: test_mode does not bypass the two stages of the rst_n synchronizer

The ``hclk`` half was seen to fail on a copy of the slave whose synchronizer has
``test_mode`` tied low (four-state simulator, 5 wait states in both modes).

**Case small (22, 100).** A new case from the reference model (tests/cases/README.rst
gives the details). One slope of one LSB reaches a single pupil point, so b is -3 LSB
there, rr is 9, pq is 6 and alpha is div(9, 6) = 1.5. Every low bit of the dividend
9 * 2**20 counts. Mutant 100 makes alpha 1.78 and moves x at that point from -4 to -5
LSB::

    BENCH FAIL cases at cycle 426602: frame small 0: 1 beats differ (0 with unknown bits), the first is beat 95 (row 23 of banks 12 to 15), 000000000000fffffb000000, expected 000000000000fffffc000000

The same frame ends with ``slope_last`` on beat 1,001, so word 251 is never written,
and it goes into the half that saturate frame 0 filled. Sensor 2 has no slopes in
it, but a weight in every layer, with shifts that put slope 4,016 (the first of word
251) at places 12, 6 and 1 of a beat in layers 0, 1 and 2. A reader that returns the
old slope there changes b at pupil points. Yosys makes one comparator per place, and
mutant 22 is the one of place 12::

    BENCH FAIL cases at cycle 426602: frame small 0: 183 beats differ (0 with unknown bits), the first is beat 22 (row 5 of banks 8 to 11), ffffeefffff8000000000000, expected 000000000000000000000000

Hand-made copies with the comparator of place 1 or place 6 changed in the same way
fail too (270 and 259 beats, four-state simulator). The other ten places are not
tried, because a frame has only three layers. The generator checks that the frame
depends on the dividend's low bits (one point changes when they are dropped, none in
workload frame 0, where the check would fail) and that slope 4,016 reaches pupil
points in every layer.

**Bank reads through the case frames (99).** A stall can meet a step only through the
bridge (the reader and the estimate output are idle then), and a bank read stalls for
one cycle. Mutant 99 shows only if that cycle is one of the two in which the reduction
holds ``group_valid`` or ``sum_valid``. The cases run now reads the banks with gaps of
0 to 6 cycles through all nine frames, 11,327 reads in all, or one every 31 cycles of
a frame. That hits some step in most frames. Mutant 99 then raises ``sum_valid`` twice
or loses it, and the frame hangs::

    BENCH FAIL cases at cycle 273187: short 1: frame_done 2 not seen within 120000 cycles

This is a catch by chance, not by design. The first frame missed and the second hit.
With about 6% a step and 17 steps a frame, nine frames all missing is unlikely
(an estimate), but a schedule change will move the hits.

Arguments for the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw's proof cuts out every instance and starts from zeros with all inputs free,
so it could not use what the sequencer, the bridge or the crossing guarantee. The
arguments below use only that.

**Mutant 0.** ``STEP_TAP`` is ``WB_READ_TAP + 2 (LANES - 1) + DOT_DELAY`` = 26, and the
mutant compares the tap with 30. In group ``GROUPS`` the sequencer issues only the
write-back of the last output row (reads at taps 6 to 12, writes at 15 to 21). Taps
26 to 29 are empty slots. The tiles' partial sums are final at tap 26 and are cleared
only by the next pass's first write-back, which comes after ``step_done``. The step
unit therefore loads the same 16 sums four cycles later and gives the same rr or
alpha. The nine RR0 and ALPHA steps of a frame each start four cycles late, and nothing
else changes. The workload run on the mutant prints::

    frame 0: 39038 cycles (FRAME_CYCLES 39035), ITERATION_CYCLES 3921, BARRIER_CYCLES 19

against 39,002, 38,999, 3,917 and 19 on the RTL. BARRIER_CYCLES is counted from
``step_now``, so it does not show the four cycles. The mutant is not equivalent, but
the specification bounds the cycle counts without fixing them (4,000 an iteration,
40,000 a frame), and both stay inside. Only a check that pins FRAME_CYCLES would kill
it, and such a check must be rewritten with every change of the schedule, which the
pipelining under way will make. We left it out.

**Mutant 11.** The mutant loads ``operation`` from ``step_op`` in every cycle except
the unstalled cycle of ``step_go``, where the original loads it. Let t be that cycle.
The sequencer sets ``step_op`` and ``step_go`` on the same edge and changes
``step_op`` only there, so ``step_op`` is the new value from t until the next step.
At t the sequencer is in PHASE_STEP, so ``step_now`` is 0 and ``step_go`` is 0 from
t + 1. The mutant's ``operation`` is therefore the new value from t + 2 on, in every
case, and from t + 1 if t - 1 was stalled. The original's is the new value from t + 1.
``operation`` is read only with ``sum_valid`` (the ``divide_start`` and RR0 terms),
with ``divide_start`` (``swap``) and with ``divide_done``. ``sum_valid`` comes at the
third unstalled edge after t at the earliest, and ``divide_done`` later. The old
value is read by neither, because the previous step ended (``step_done``) long before
t. After a reset neither unit reads ``operation`` before the first ``step_go``.

**Mutant 25.** The mutated cell is the match of state WAIT in the logic of ``done``,
so the mutant's ``done`` is ``peer_alive && acknowledge_sync`` in every state, not in
WAIT alone. In WAIT the two agree. IDLE is entered from DRAIN only with
``acknowledge_sync`` low, and the answering side raises acknowledge only for a
request, which is sent only on leaving IDLE, so extra pulses come only in SETTLE and
DRAIN. The slave reads ``channel_done`` in three places. ``access_finished`` and
``access_failed`` both need ``access_sent``, which is set only on the edge that sends
a command from IDLE, and is cleared on the edge after the genuine ``done`` or
``failed`` (the transfer then ends with ``hreadyout`` or ``hresp``) and in reset. So
``access_sent`` is low whenever an extra pulse comes. The third is
``grant_confirmed``, which an extra pulse loads again with
``sent_fresh && response_status[0]``. ``response`` changes only in WAIT (or clears
without ``peer_alive``, which clears ``grant_confirmed`` anyway), and ``sent_fresh``
changes only on a send, which needs IDLE, or on a CONTROL change, which clears
``grant_confirmed`` and ``sent_fresh`` on the same edge. The reload therefore gives
the value the register already holds.

**Mutant 33.** The mutant counts STEP_SATURATED in a stalled cycle as well.
``ev_step_saturated`` is a register of the frozen step unit, so a pulse that meets a
stall is held through it and the original counts it in the first cycle after, where
``events`` then agrees. Only a stall at the cycle after a step's ``divide_done`` can
show the difference. At a step the slope reader and the estimate output are idle, and
a bank write needs the grant, which no frame holds, so that stall is the single
stalled cycle of a bank read. Call the read's ASK cycle a. Its stalled cycle is a + 1,
the mutant sets the bit at a + 2 and the original at a + 3. The crossing carries one
command at a time, and the read's own answer takes ``events`` at a + 3 (``access_done``),
so no answer ever carries the one cycle in which they differ.

**Mutant 97.** In PHASE_RHS_WORD the mutant clears ``reader_finished`` at counts 0
and 1 and lets ``reader_done`` set it at count 2, where the original clears it at
count 2 whatever ``reader_done`` is. Both enter PHASE_RHS_WAIT with it cleared unless
``reader_done`` is high at count 2. ``reader_done`` is high for one unstalled cycle at
the end of a reader pass, and a pass starts only with ``reader_start`` after count 2.
The sequencer leaves PHASE_RHS_WAIT only after it has seen that pulse, then spends 16
cycles in PHASE_RHS_MULTIPLY, so no pass is running and ``reader_done`` is low in
every PHASE_RHS_WORD. The first one of a frame follows either the last pass of the
previous frame, long finished, or a reset of both units.

All five also survived the new runs, including the dense bank reads of the cases run,
which put stalls on the steps that 11 and 33 depend on. Nothing here is a proof in a
tool.

Results of the new tests
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - m1 (bb57401)
     - m3 (44638b2)
   * - all-logic draw (bar 85%)
     - 24 of 30 caught (80%), 4 replaced as proved equivalent
     - 26 of 30 caught (86.7%), 4 replaced as proved equivalent
   * - control draw (bar 70%)
     - 17 of 20 caught (85%), 1 replaced as proved equivalent
     - 19 of 20 caught (95%), 1 replaced as proved equivalent
   * - survivors
     - 0, 11, 19, 22, 25, 33 and 97, 99, 100
     - 0, 11, 25, 33 and 97
   * - bench on the RTL
     - 8 of 8 items, 17 frames compared
     - 8 of 8 items, 18 frames compared
   * - bench runs in Verilator (cases, recovery, traffic, workload)
     - 9.3, 6.8, 4.0 and 4.8 s (24.9 s)
     - 10.7, 6.8, 4.2 and 4.6 s (26.4 s)
   * - mutant check time at -j 4
     - 560 s
     - 621 s

Both bars are met. The check still fails in m3, only because signoff/pending keeps
the row of the failed draw::

    fail pending/all: nothing fails under the pending row seaspray_top:mutants:all: remove the row

The four runs pass in the four-state simulator (``tools/sim4.sh seaspray_tb
tb/seaspray_tb.f +test=NAME``) and the model's self-checks pass (30 tests). The run
times above come from machines shared with other jobs and vary by about 10%.

Not run here: coverage, the gate-level runs and every layout check. The mutant figures
rest on the RTL only, and the bench was not run from random starts.

The pipelined top moved the word merge from the bridge into each bank wrapper
(``rtl/seaspray_bank_ram.sv``), where it came back with a variable offset. It now
uses the same loop of constant offsets. Yosys proved the wrapper equal to the one
with the variable offset (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``,
with the SRAM as a black box): 739 of 739 ``$equiv`` cells proven. A copy that puts
each word at the mirrored offset left 128 cells unproven and failed.

Draw on the pipelined RTL
-------------------------

With the bank wrappers holding the bridge's word, the draw at f2b163b failed the
all-logic bar by one mutant (25 of 30 against 85%). Of its seven survivors four are
the ones argued above under new numbers (1 is 0, 13 is 11, 27 is 25 and 99 is 97).
The lines they change are as described there. Mutant 1 now moves a workload frame
from 39,054 to 39,090 cycles and ITERATION_CYCLES from 3,921 to 3,925 (our rerun on
the flat netlist of that draw), still inside the budget. Three survivors were new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 21
     - rtl/seaspray_bank_ram.sv:48, bit 16 of ``bridge_word_data`` in bank 12 stuck at 0
     - caught in ``traffic`` by complemented software words
   * - 97
     - rtl/seaspray_slope_reader.sv:202, the load condition of ``access_high`` stuck at 1
     - caught in ``cases`` by a frame whose end is held back
   * - 23
     - rtl/seaspray_sequencer.sv:604, the reset of ``est_row_last`` lost
     - survives, no change at the ports (argued below)

**Bridge word per bank (21).** Each wrapper now registers its own copy of the
bridge's write word, so a stuck bit shows only through writes to that bank. The
software words are ``{bank, row, word, 8'h5a}``, and bank 12's row (240) has bit 16
clear. The traffic run now writes the complement of every software word in all 16
banks and 4 word positions, reads each back, and then writes and reads the words
themselves. Every data bit of every copy is then seen at 0 and at 1, on the write
and on the read path. On the flat netlist of f2b163b::

    BENCH FAIL traffic at cycle 117540: bank 12 row 240 word 0 reads f30effa5 (OKAY), expected f30fffa5

The rows lie above the 192 rows of a frame, and the later checks of the run still
find the software words, so nothing is restored.

**Reader at a frame's end (97).** The reader registers a beat's ``address_high``
(which of its 13 slopes lie in the second of the two words read) into
``access_high``. The mutant loads it in every cycle, so during a stall the held beat
takes the high mask of the beat behind it. That matters only when the frame is
short and the held beat straddles its last written word, because ``high`` then
chooses between a written slope and zero. The interface requires an unchanged
result for a bank read during a frame, and the plan requires zero for unwritten
words, so the fault is visible at the ports.

The random bank reads of the cases run hit such a beat only by chance. In the
small frame three beats qualify (slope 4,016 at places 12, 6 and 1), and a read
stalls one cycle in about 30. We tried aiming reads at them, but a bank read's
stall comes 15 to 35 cycles after its address phase, depending on where the
slave's status polls stand, so the aim would have rested on constants of the
crossing and the schedule.

The reader itself stalls when a beat needs a word that the ingress has not
written. If the frame's last word is held back, and the first beat that needs it
also reaches into the next word, the reader holds exactly such a beat until the
frame ends, however long that takes. In the workload image, sensor 1 in layer 0
has the shift (4, 3), and the first beat that needs word 126 is that of slopes
2,028 to 2,036 (y row 0), which ends in word 127. The cases run now sends a frame
of zero slopes with ``slope_last`` on beat 507, the end of word 126. It starts the
frame once beats 0 to 503 have gone, waits 3,000 cycles and then sends beats 504
to 507. Half 0 still holds
saturate frame 0, whose slopes 2,032 to 2,035 reach six pupil points of layer 0
through sensor 1's weight. The expected estimate is zero throughout (b is zero,
so every step is 0/0), and EVENTS must show SLOPE_LAST_EARLY alone. The mutant
gives::

    BENCH FAIL cases at cycle 428460: frame zero slopes with a held end: 238 beats differ (0 with unknown bits), the first is beat 13 (row 3 of banks 4 to 7), ffffe7ffff05000000000000, expected 000000000000000000000000

We found the beat with a short script that walks the reader's beat order for each
possible last word and keeps the stale slopes that reach pupil points in the
beat's own columns. In the workload image only last words 126, 295 and 464 give
a first beat that straddles into the unwritten word with slopes that the mutant
would take, and only at 126 are those slopes nonzero in saturate frame 0. The bench
cannot see that the reader really waits on that beat, so a change of the pass
order, of the workload's layer-0 shifts or of the saturate frames would leave the
frame passing without catching the mutant. A copy of the reader with the mutation
written by hand fails the same way in our own build of the RTL.

**Reset of est_row_last (23).** The named net is the hub reset, which Yosys files
under another instance's port. The mutant keeps ``est_row_last`` out of the
sequencer's reset, while ``est_capture``, ``row_last_1`` and the rest of its stage
are still reset under the same ``!stall`` condition. The two designs differ only
after an edge E with ``rst_n`` low and ``stall`` low, where the original clears
``est_row_last`` and the mutant loads ``row_last_1``, which E clears. At the next
edge with ``stall`` low, E1, both load ``row_last_1``, which is still zero, so
``est_row_last`` agrees again from E1 on. Its only reader is ``capture_last`` in
the estimate output, which the same reset clears and which otherwise loads it on
every edge. So ``capture_last`` can differ only up to E1 + 1, and ``take_last``
only up to E1 + 2. ``take_last`` is read only on an edge with ``take``, which needs
``capture_seen`` and, two edges before it, ``est_capture``. E cleared
``capture_0``, ``capture_1`` and ``est_capture``, and each moves only on an edge with
``stall`` low, so ``est_capture`` is zero until the third such edge after E at the
earliest, and ``take`` rises two edges later, after ``take_last`` agrees again.
This holds for a reset of any length and from any state, so no output changes in
any cycle. The draw's proof did not finish it in its time limit.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - f2b163b
     - 5880230
   * - all-logic draw (bar 85%)
     - 25 of 30 caught (83.3%), 3 replaced as proved equivalent
     - 26 of 30 caught (86.7%), 3 replaced as proved equivalent
   * - control draw (bar 70%)
     - 18 of 20 caught (90%)
     - 19 of 20 caught (95%)
   * - survivors
     - 1, 13, 21, 23, 27 and 97, 99
     - 1, 13, 23, 27 and 99
   * - bench on the RTL
     - 8 of 8 items, 18 frames compared
     - 8 of 8 items, 19 frames compared
   * - simulated time of cases and traffic
     - 516 and 205 us
     - 560 and 209 us
   * - bench runs in Verilator (cases, recovery, traffic, workload)
     - 14.4, 10.3, 6.5 and 9.4 s (40.6 s)
     - 14.0, 9.1, 4.9 and 6.8 s (34.8 s)
   * - mutant check time at -j 4
     - 802 s
     - 670 s

The run at 5880230 was ``signoff run signoff/seaspray_top.toml --only
lock,design,bench,coverage,mutants -j 4`` (coverage passed, 3 of 3). The lock
check had nothing to compare in that worktree. The wall times depend on the load
of the machine, which was lower in the second run. By simulated time the bench
grew by about 4%, one frame of the cases run and 128 bank transfers of the
traffic run, so the runs still sit near the 40 s aim.

The bench's file list lacked the reset bypass and its two cell models, so the
four-state runs had stopped at elaboration. With them listed, all four runs pass
in the four-state simulator (``tools/sim4.sh seaspray_tb tb/seaspray_tb.f
+test=NAME``). The model's self-checks were not rerun, because no case file
changed. Not run: the gate-level runs and every layout check.

Survivor 28 against the repaired slave
--------------------------------------

The repair of the fabric reset (commit eeaf76b) renumbered mutant 27 to 28 and gave
``channel_done`` a fourth reader in ``rtl/seaspray_ahb_slave.sv``: ``status_fresh``,
which the ``hclk`` reset clears and the first ``done`` after it sets, and which holds
the first status read after ``hresetn`` until then. This section reads the mutant's
argument again with that reader; no run was made for it.

The mutant's ``done`` is ``peer_alive && acknowledge_sync`` in every state. Its extra
pulses come in SETTLE and DRAIN only, as argued under mutant 25 above.

- An extra pulse in DRAIN right after a genuine ``done`` sets ``status_fresh`` again,
  which that ``done`` has already set.
- The other extra pulses would need ``acknowledge_sync`` high after the request side's
  reset. ``rst_n`` of the request side follows ``hresetn`` through the two
  synchronizer registers and one pipeline register, and ``request`` falls on the first
  edge that sees it low.
- The answering side (``rtl/seaspray_handshake_response.sv``) raises ``acknowledge``
  only while its synchronized ``request`` is high. It drops ``acknowledge`` on the
  third ``clk`` edge after ``request`` falls: two edges through ``u_request_sync`` and
  one in ANSWER. That is 3 ns with ``clk`` at 1.0 GHz, within one cycle of ``hclk``.
- ``hresetn`` must be held low for at least 16 cycles of ``hclk`` (specification,
  Clocks and resets). ``acknowledge_sync`` and ``peer_alive`` are reset with the
  request side and fill only after the release. By then ``acknowledge`` has been low
  for about 15 cycles of ``hclk``.
- So ``acknowledge_sync`` stays low through SETTLE and DRAIN after a reset. The mutant
  sets ``status_fresh`` no earlier than the original does, and a status read cannot
  return the cleared response.

What would expose it is a ``hresetn`` pulse of one ``hclk`` cycle, timed so that
``request`` falls on the edge where the answering side raises ``acknowledge``. The
sampled ``acknowledge`` could then still be high on the first edge after the release.
That is shorter than the specification allows. The bench does not drive it, and the
mutant stays a survivor.
