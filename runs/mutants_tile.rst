Tile mutants: the five survivors
================================

The tile's mutant draw is run by the sign-off command on the tile level (``--only lock,design,bench,mutants``). It tests the tile where it stands, through the top's bench, and the first draw on commit c129636 (run tm1) met both bars but left five survivors. We read each survivor's place in the mutated netlist to see what it really changes. Three that the report calls "inverted" are lost resets: the netlist keeps the register's normal assignment and inverts the enable of its reset assignment, so the register simply holds its value through reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - What it changes
     - Answer
   * - 3
     - ``seaspray_tile_update.sv:258``
     - ``u_update.dot_valid[7]`` holds through reset
     - caught by the new tile bench
   * - 97
     - ``seaspray_tile_rhs.sv:90``
     - ``u_rhs.write_point[1][14]`` holds through reset
     - equivalent under the sequencer's control stream
   * - 110
     - ``seaspray_tile.sv:245``
     - ``rhs_m[2]`` holds through reset
     - equivalent under the sequencer's control stream
   * - 31
     - ``seaspray_tile.sv:378``
     - the window load is decoded from ``window_op[1:0]``, so ``OP_OUTPUT`` (5) loads as well as ``OP_LOAD`` (1)
     - equivalent under the sequencer's control stream
   * - 90
     - ``seaspray_tile_rhs.sv:135``
     - for the S sum of row 1, column 1 alone, a write in the same cycle as ``clear`` wins over the clear
     - equivalent under the sequencer's control stream

The draw proves a mutant equivalent only for the tile alone, from zeros, with every input free. That includes resets of one cycle, resets while ``stall`` is high and control words that the sequencer never sends, so none of these five could be proved there. The arguments below use only what the top guarantees.

Did the bench reach them?
-------------------------

A probe copy of the top's bench printed tile 5's three lost-reset registers at the edge where the tile enters reset. The copy was not committed, because a bench may not reach inside the design. In all eleven tile resets of the four runs, the four at power-up included, the three registers were 0 at that edge, so the lost resets were never even exercised. A probe test then reset the top in an update pass, in a multiply phase and just after a slope beat of block 1, and ran a cold frame after each reset. Hand-made copies of the three mutants ran it::

    PROBE cycle 124674 tile 5 enters reset: dot_valid[7]=1 rhs_m[2]=0 write_point[1][14]=0 dot_sum=0000000000000000
    PROBE kind 0: tile 5 dot_sum 00000008adcd1be9 after reset          (dot_valid mutant)
    PROBE cycle 167978 tile 5 enters reset: dot_valid[7]=0 rhs_m[2]=1 write_point[1][14]=0 ...
    PROBE cycle 211161 tile 5 enters reset: dot_valid[7]=0 rhs_m[2]=0 write_point[1][14]=1 ...
    BENCH PASS                                                         (each of the three mutants)

Every cold frame after these resets was bit-exact in all three mutants. Reaching the mutant does not make the top's ports show it, and the arguments below explain why.

Reset timing at the tile
------------------------

``rst_n`` is held low for at least 16 cycles. It passes two synchronizer stages and the hub's reset register, and the tile adds its own stage (``reset_n``). The sequencer's ``stall`` register is reset by the hub register, so it is low from the edge on which the tile's ``reset_n`` first falls until the edge on which it rises again. Every gated clock of the tile therefore ticks through the tile's reset. We call the edges on which the tile's registers see ``reset_n`` low T0 to Tn-1, with n at least 16, and the first edge out of reset R. Every reset register of the tile is at its reset value from T0 on. The registers without a reset keep whatever the pipeline held.

Mutant 3: dot_valid[7]
~~~~~~~~~~~~~~~~~~~~~~

At T0 the mutant's ``dot_valid[7]`` keeps v, the value it took on the last edge before the reset. ``dot_valid[8]``, ``dot_valid[9]``, ``dot_first`` and ``stage_op`` are reset, and ``dot_sum`` is held at zero up to Tn-1. At R, ``dot_valid[8]`` takes v and ``dot_valid[7]`` takes 0, because ``stage_op[6]`` is ``OP_NONE``. At R+1 ``dot_valid[9]`` takes v. At R+2, if v is 1, ``dot_sum`` takes 0 plus ``dot_product``, which is r times r of the row that the bank port presents (zero only if that row is outside the pupil or its r is zero). v is 1 when the reset meets a write-back or update row in the last stage of the update unit, as in the probe above.

The tile's ``dot_sum`` output therefore differs after such a reset. The top does not show it. The step unit loads ``dot_sum`` only on ``step_go``, which the sequencer raises after an operator pass or an update pass. In every frame the first product to reach ``dot_sum`` is that of the starting pass's first write-back, and that slot carries ``TC_DOT_CLEAR``, so ``dot_first`` makes the sum restart from its product and the stale value is gone before the step unit loads it.

Because the difference is visible at the tile's own output, we answered it with a tile bench (``tb/seaspray_tile_tb.sv``, run ``+test=partial_sums``), which the tile's sign-off configuration lists as an extra bench. It drives update passes as the sequencer issues them, with the operation on ``tap_control`` and the row on ``bank_rd_data`` one cycle later. With alpha and beta at zero the update leaves r unchanged, so the bench knows the partial sum exactly as the sum of r * r over the rows inside the pupil. It checks that sum after a pass with a five-cycle stall. It then cuts a second pass with a 16-cycle reset, keeps a row inside the pupil on the bank port, and checks that ``dot_sum`` stays zero for 32 cycles. A clean pass after that must give the full sum again. The whole run is 288 cycles.

Mutant 97: write_point[1][14]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clear`` (``sum_clear_s1``) is reset at T0 and ``beat_valid`` is reset at T0. If v is 1, S of row 1, column 14 takes ``s_next`` on every edge from T0+1 to R instead of keeping its value. The slope bus keeps the data of its last beat through the reset, so this does change the sum. At R ``write_point[1][14]`` also takes ``accept``, which is 0 because ``beat_valid`` is 0, and from then on both designs match except for that one S sum.

The S sums have no reset in either design, and after a reset in the middle of a pass the original also holds partial sums. Nothing reads an S sum except the operands of the lanes in a multiply slot (``TC_RHS``). Every frame starts with the stencil phase, and its first slot carries ``TC_SUM_CLEAR``, which clears all 64 sums. The frame's first slope word is read nine slots later and its multiply slots come after all the beats of its first pass. So the stale sum is cleared before any slot can read it.

Mutant 110: rhs_m[2]
~~~~~~~~~~~~~~~~~~~~

If v is 1, ``sum_valid`` into the right-hand side is high on every edge from T0+1 to R, and at R ``rhs_m[2]`` takes ``rhs_m[1]``, which was reset. The mutant thus moves the ring of b sums n times more than the original and adds a product each time. The ring has no reset, and in the original its position after a reset in a pass is just as arbitrary.

The ring is read only by ``OP_RHS_WRITE`` slots. Each layer begins with the pass of sensor 0, whose 16 multiply slots all carry ``TC_SUM_FIRST``. Each of those moves writes 0 plus the new product into the last entry, so after 16 moves the ring holds the 16 new groups in order and nothing of its earlier contents or position. The b write-back of a layer starts only after that layer's six passes. Both designs read the same ring.

Mutant 31: load on OP_OUTPUT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the output pass the index field is 0, so the mutant loads layer 0, rows 0, 2 and 4, window column 8 with the neighbours' and our own last ``p_value``. Nothing else changes, and the halo outputs come from the update unit, not from the window. The window feeds only the lanes, and the lanes' results are used only by write-back slots, which come after the next fill.

The next use of the window is the fill of the next frame's starting pass. Its slot 0 is a shift, which moves column 8 to column 4 and clears column 8. Slots 1 to 12 load only columns 10 and 11. The shift in slot 13 moves column 4 to column 0 and the cleared column 8 to column 4, and the shift in slot 38 moves that zero column 4 to column 0. After the fill no loaded value of the output pass is left. A reset in the output pass leaves the window unreset in both designs, and the same fill clears it.

Mutant 90: write over clear at row 1, column 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant differs only when ``clear`` and ``write_point[1][1]`` are high on the same edge. ``clear`` comes from two slots: the first slot of the stencil phase, before the frame's first slope word is read, and slot 15 of a multiply phase. The multiply phase starts only after ``reader_finished``, which is registered from ``reader_done``, and the reader raises that with its last beat. That beat sets ``write_point`` within a few edges, while the clear from slot 15 reaches ``sum_clear_s1`` more than 16 edges later, behind the broadcast register and the tile's control stages. A stall freezes the reader, the sequencer, the broadcast and the tile together, so it cannot bring the two closer. During a reset ``clear`` is 0. The probe counted 367 cycles of ``clear`` in tile 0 over the four runs (and 972 cycles with a ``write_point`` bit high in tile 5 in the workload run alone), and in none of the 16 tiles did a ``write_point`` bit coincide with ``clear``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Draw tm1 (commit c129636)
     - Draw tm2 (commit 8ed4ac8)
   * - all modules, caught
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - control logic, caught
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - proved equivalent by the draw
     - 4 and 2
     - 4 and 2
   * - survivors
     - 3, 31, 90, 97, 110
     - 31, 90, 97, 110

The draw is the same in both runs, because it follows the RTL's text. From tm2::

    3,all,caught,seaspray_tile_tb.test=partial_sums,"rtl/seaspray_tile_update.sv:258: 'dot_valid[stage] <= 1'b0' inverted, ..."
    note: all: 93.3% by the design's own bench alone, which is what binds at a release

The tile bench kills mutant 3 but does not count at a release, where the figure is 93.3% again with the same bars met. The tile bench fails as it should on two bad inputs: the hand-made ``dot_valid`` mutant (29 failures, in Verilator and in the four-state simulator) and a reference sum that leaves out one row (two failures). It passes in the four-state simulator (``tools/sim4.sh``) from unknown values and from random starts of three seeds, and in Verilator with random starts of three seeds. The sign-off command's bench check runs only the top's bench, so the tile bench is judged by the mutant check, whose unmutated run of it passed.

The top's bench is unchanged, so its four runs and their time are as before, and its sign-off bench check on commit 8ed4ac8 (run b1) passed all 8 items. The tile bench adds one run of 288 cycles to the tile's checks. The four remaining survivors need no test, because under the sequencer's control stream and the 16-cycle reset they change nothing at the tile's ports or the top's. The draw cannot show that, so they stay listed. Not run: the tile bench on the synthesized or routed netlist.
