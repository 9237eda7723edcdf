Tile run 3: routed tile and its first whole sign-off
====================================================

The tile now goes past its clock tree through four more stages, each saved as a database and a DEF: global route with repair on global-route parasitics (``groute``), detailed route with fillers (``route``), an ECO on extracted wires (``eco``) and a final stage that writes the netlist, a SPEF per corner and the GDS (``final``). The tile's views for the top are written from the final layout. All layout figures below come from ``make final-tile views-tile`` at commit ca54a1b with ``LAYOUT_THREADS=4``, and the sign-off figures from ``make signoff-tile`` on that layout (``signoff run ... -j 4 --record``). The tile holds no SRAM, so none of its figures rest on the SRAM models.

.. image:: seaspray_tile_final.png

The routed tile, 132.35 x 115.56 um, with M5 on top.

What the first layout showed
----------------------------

With a quarter of each layer's tracks held back in global routing, 10,757 gcell edges ran over the reduced capacity, although every edge still had free tracks. We give the global router the full capacity instead. It then ends with no overflow on any layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks used
     - Overflow
   * - M2
     - 35.8%
     - 0
   * - M3
     - 58.6%
     - 0
   * - M4
     - 53.5%
     - 0
   * - M5
     - 57.0%
     - 0

The first detailed route left six markers after nine rounds, all of them shorts between M3 pins on the north and south edges and the M3 pads of the via stacks that join each rail to the M5 straps. Those pads reach past the die edge, and the pins had been placed before the grid existed. The floorplan now keeps the north and south pins 0.1 um clear of each strap pair, and detailed routing closes with no marker (13,943 in the first round, 0 after the tenth).

The first whole sign-off run on this layout (65 minutes) failed on two kinds of item, besides the gatesim item described below. The first was real. Sign-off wants a buffer between each switching input and its logic, and 39 inputs (``rhs_band[0]``, ``rhs_valid``, ``step_alpha[0]`` and more) went straight into AND2 and FA cells::

    fail port_buffers: 39 ports meet logic with no buffer or pad between: rhs_band[0], rhs_band[2], rhs_band[3], rhs_valid, step_alpha[0] and 34 more

Placement now runs ``buffer_ports -inputs`` ahead of its repairs. On the next layout a second electrical item appeared, a slew of 345 ps (limit 320) on the test enable of the five clock gates. That net runs from an OR2 at the east edge to gates up to 76 um away, and neither our repairs nor our own limit count saw it, because case analysis holds it in both modes. Placement now lifts the case analysis of ``test_mode`` as it already did for ``scan_en`` while ``repair_design`` runs, and the ECO counts limits with both test ports free. The ECO found three limit misses on that net and repaired it with one buffer and one resize, and detailed routing closed again.

The second kind was the pending list. Its rows named both levels (``seaspray_*``), so every check that the tile now passes failed with "nothing fails under the pending row". Those rows now name the top only.

Figures by stage
----------------

Setup is read at the slow corner and hold at the fast one, on the parasitics of each stage (estimates up to global route, extraction after detailed route). Hold at placement is read with an ideal clock.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area (um2)
     - Wall time (s)
     - Peak memory (GB)
   * - placement
     - +40.8
     - 0
     - -0.7
     - 9,479
     - 37
     - 1.15
   * - clock tree
     - +19.2
     - 0
     - +9.9
     - 10,066
     - 56
     - 1.19
   * - global route, before repair
     - -17.4
     - -129.8
     - +5.2
     -
     -
     -
   * - global route
     - +12.3
     - 0
     - +10.1
     - 10,173
     - 24
     - 1.17
   * - detailed route
     - +9.9
     - 0
     - +7.9
     - 10,173
     - 50
     - 1.64
   * - ECO
     - +9.9
     - 0
     - +7.9
     - 10,173
     - 16
     - 1.59
   * - final, netlist and SPEF
     - +9.9
     - 0
     - +7.9
     - 10,173
     - 12
     - 1.35
   * - GDS stream
     -
     -
     -
     -
     - 10
     - 0.71
   * - sign-off
     - +23.3
     - 0
     - +8.1
     - 10,117
     - 4,177
     - 15.1

The floorplan and grid take under 2 s each, and each corner's views about 4 s. Stage times come from the line that closes each stage's log. The sign-off time and memory are those of ``/usr/bin/time`` around the whole run, whose peak is that of its largest single process. The resident memory of all its processes together, sampled every 5 s, reached 38.8 GB, with shared pages counted more than once. The global-route repair resized 4,840 cells (3,247 of them to another threshold voltage) and added 744 hold buffers. SLVT cells are 8.1% of 64,334 placed cells, and the cells fill 66.1% of the core.

Our setup figure after routing is 13 ps below sign-off's, and hold 0.2 ps below it. Our cell area counts the taps, and sign-off's does not. Sign-off extracts afresh with the same rules, and its worst setup path (``beta[9]`` into ``u_update.u_beta_p.partial[1][24]``) is a different one.

Sign-off
--------

The last run gives ``SIGNOFF OPEN``, with every check passed or not applicable except ``gatesim``. runs/tile_3_signoff.txt has its summary, without six repeated gatesim lines and the five mutant survivor notes (listed under ``tile_mutant_survivors`` in signoff/pending).

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - Final layout
   * - setup slack, func, SS (ps)
     - +26.1
     - +23.3
   * - hold slack, func, FF (ps)
     - +8.5
     - +8.1
   * - inputs meeting logic without a buffer
     - 39
     - 0
   * - pins over their slew limit
     - 0
     - 0 (1 on the layout in between)
   * - router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - LVS opens and shorts
     - 0, 0
     - 0, 0
   * - static drop
     - 0.24%
     - 0.23% (limit 1%)
   * - power at TT on the workload (mW)
     - 25.26
     - 25.19
   * - clock latency SS, skew (ps)
     - 274.6, 15.5
     - 252.7, 18.7
   * - cell area (um2)
     - 10,128
     - 10,117
   * - wire length (um)
     - 654,892
     - 661,893
   * - verdict
     - FAIL
     - OPEN (gatesim)

Some lines of the final run's timing and layout items::

    setup/func/SS | pass | 0.023314 ns (at least 0), beta[9]$_DFF_P_/QN to u_update.u_beta_p.partial[1][24]$_DFF_P_/D
    hold/func/FF | pass | 0.008083 ns (at least 0), u_update.stage_row[5][16]$_DFF_P_/QN to u_update.x_value[6][9]$_DFF_P_/SI
    port_skew/func/SS/clk | pass | 0.010205 ns (at most 0.05), reset_n$_DFF_P_/CLK at 0.2629, mean 0.2527; 0 of 775 port registers over
    slew/func/SS | pass | 0 pins over; worst weight_t[8]$_DFF_P_/D 0.2586 ns (at most 0.32)
    port_buffers | pass | 0 ports meet logic with no buffer or pad between
    drop/VSS | pass | 0.23 % (at most 1), 1.61 mV at _063436_ (21.708, 28.62)

The open item is ``gatesim``. On the synthesized and on the routed netlist alike, the assertion ``complete_only_when_busy`` in ``u_control.u_channel`` fails at the first clock edge from the seed1, seed3 and all-ones starts, while seed2 and the RTL bench pass. That assertion sits in the top's own logic, which this run simulates as RTL around the tile's netlist, so the layout is not its cause. The bench's start state or the assertion's reset guard needs a look, and signoff/pending lists it.

Not judged or left out
----------------------

- Antennas are not judged, because the kit's LEF states no antenna rules. Global route still runs ``check_antennas`` and, where it finds any, ``repair_antennas``, which has therefore never acted here.
- DRC ran on 36 of the die's 168 windows of 10 um, and 17,941 markers in nine rules that stock blocks also break are not judged.
- LVS traces metal and vias to the cells' pins and extracts no device.
- The RTL proof is incomplete: 941 of 40,791 compare points rest on 20,000 random cycles, and the scan outputs are compared only with ``scan_en`` low.
- One set of RC rules serves every corner, so the three SPEF files hold the same values.
- The ECO acts only below 0 ps of setup, 5 ps of hold or on a limit miss, and on the final layout it acted only on the test enable. Its timing repair was tried once with a 10 ps hold floor in a scratch run, where it added 783 hold buffers and routed with no marker. That layout was not kept.
- The GDS stream refuses a cell that has no layout of its own. Run with only the LVT cell layouts, it stopped as it should: ``ERROR: 72 cells have no layout of their own, first ['AND2x2_ASAP7_75t_SL', ...]``.
- Every run here used four threads. Two runs of the whole flow at four threads gave the same figures, but a run at eight threads was not compared.

Gate-level item after the fix
-----------------------------

The assertion that failed here fired before any reset: from a random start, the synchronized reset of the handshake can begin high, so ``disable iff`` did not hold it off at the first edge. Every assertion of the RTL now waits until its module's reset has been seen once (simulation only, commit 3a57f0b). The tile's bench list also gained the reset bypass and its two kit cells, whose models the gate-level build had lacked after the top's pipelining. ``signoff run signoff/seaspray_tile.toml --only lock,design,gatesim -j 6`` at commit b895087 (50 minutes) then passed all 8 runs on the synthesized and the routed tile, from all four starts, and failed only on the pending row that still listed the item, which is now removed::

    FAIL  gatesim      8 of 9 items passed, 3035 s
            fail pending/*: nothing fails under the pending row seaspray_tile:gatesim: remove the row

The tile has not had a whole sign-off run since, so its verdict in this record stays OPEN.
