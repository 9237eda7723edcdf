Top run 8: net names, placement fixes, a slope region with room, the M8 and M9 spacing
======================================================================================

This run takes the top again from synthesis to GDS (``make final-top`` with ``LAYOUT_THREADS=8``, then the same with 6 after the grid fix) on the RTL of commit b760a98 and the tiles of run tile_4. It answers the three findings of run top_7: the sign-off timing's hold miss into the banks' SRAMs, the slow placement, and the router's 2,329 violations.

The hold miss was in the parasitics
-----------------------------------

The sign-off command's flat timing of top_7 read the tiles' clock pins 112 ps after the clock port at the fast corner, where our own timing read about 400 ps, while the SRAMs' padded clocks agreed (348 ps). Its log held 1,001 warnings of the kind ``pin clock_root:20 not found`` against its SPEF. The planned trees named each new net after the buffer that drives it (``clock_trunk_1`` drove ``clock_trunk_1``), and a SPEF reader that meets ``NAME:NODE`` with an instance of that name takes it for a pin. The trunk's nets then kept their pin loads only, and the clock reached the tiles 240 ps early against the SRAMs. 1,989 nets were named like this. The trees now name their nets ``clock_net_LABEL`` and ``LABEL_near_N``, and the layout check fails on any net named as an instance (``net_names``, seen to fail on top_7 in ``check_layout_fail.rst``).

Placement
---------

Three causes of the placed misses were found in top_7's paths and groups:

* Repair's buffers took their driver's group: the hub held 851 ``rebuffer`` cells and each bank wrapper 40 to 140, and the detailed placer pulled them into the regions, away from the wires they were put on. They now leave the groups before each legalization (3,421 freed at placement, 4,465 at global route in the first try).
* Both copies of ``band_x`` for band 15 sat near the east edge, 915 um from their tile, so the tile's late write data crossed the die in one cycle (-165 ps). Each band's x copy now joins its bank wrapper's region, and the estimate copy after it holds a point on the spine's middle line midway to the estimate staging.
* The slope units filled their two slots and spilled into the 12 um margin beside the west slope macros. Cells there reach their slot only over the macros, and the global route overflowed at the macros' west edge by 2 to 15 tracks, whichever way the slope pins lay. Taking the margin's rows away (or a soft blockage over it) pushed the spill further out, to -283 ps and up to 7,391 tracks of overflow. The slope units' region now also takes the spine's west end above their slots, and the slope pins lie on that stretch of the west edge.

.. list-table::
   :header-rows: 1

   * - Setup WNS, slow (ps)
     - top_7
     - first three fixes, pins beside the spine
     - final floorplan (this record's layout)
   * - placement
     - -313
     - -42.9
     - -186.9
   * - clock tree
     - -134
     - -44.1
     - -126.0
   * - global route, after repair
     - -7.7
     - (2 tracks of overflow)
     - -37.5
   * - overflow (tracks)
     - 0
     - 2
     - 0

The larger slope region costs placed slack: its worst path now runs from the ``slope_data`` pins, which have 600 ps after their 400 ps input budget, to the ingress buffer's entries, spread over the taller region (-186.9 ps), then the bridge's read-back from ``u_bank_00`` (-151.6 ps) and the ingress's ``take_next`` into the sequencer's step sizes (-74.3 ps). Placement within 5% of the period is met only by the intermediate floorplan, which did not route.

A last variant gave the ingress a region of its own in the spine's west end, beside the slope pins, and left the slope wrappers and reader in the slots (commit 29028e7). It placed at -145.4 ps, the worst path now the weight memory's read into the tap broadcast's stencil add inside the hub, and reached -21.2 ps after the clock tree and -1.3 ps after global-route repair, with no overflow. Its detailed route, however, stopped at 917 violations (345 at the west edge between the slope macros, 293 in the hub, mostly M4 line-end, spacing and shorts), against 11 for the layout below, so commit f02936a takes it back. Placed slack moves by more than 100 ps between these floorplans while the routed slack stays within a few ps, so the placement estimate is a poor judge here.

Routing and the grid
--------------------

With the tile abstract's M3 to M5 obstructions ending at its outline (they reached 23 nm past it), the detailed route of the first layout left 79 violations, 65 of them spacing between the M8 and M9 straps: at 1.6 um wide they need 1.0 um between them over a long run, and the grid gave them 0.8. With 1.04 um the route left 11 and the routed ECO 17, none on the grid:

::

    Violations left: 4 Metal Spacing on M4, 3 Lef58SpacingEndOfLine on M4, 2 Lef58EolKeepOut on M4, 2 Lef58EolKeepOut on M5, 2 Metal Spacing on M5, 2 Short on M5, 1 Corner Spacing on M4, 1 Short on M4.

The shorts lie at the south edge's pins (x 531 and 542 um). The router also warns that at 15 tile pins no wire ends half a width inside the pin (``DRT-9999``, first ``u_tile_01/rhs_data[115]``), all on planned ``rhs_`` tree nets, which it leaves as they are; the layout's trace will show whether they join. The extraction for timing warns of 3 nets touching other nets' metal, against 377 in top_7.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, tile views, estimates)
     - top_7
     - top_8
   * - setup WNS, slow, final (ps)
     - +0.1
     - -1.4
   * - hold WNS, fast, final (ps)
     - +2.1
     - +9.4
   * - router violations
     - 2,329
     - 17
   * - slew misses
     - 48
     - 10
   * - worst stall, weight, rhs\_ slack at a tile (ps)
     - +57.8, +94.1, +75.1
     - +59.3, +100.6, +100.8
   * - skew across the compute domain (ps)
     - 53.9
     - 46.3

The slew misses are repair cells by the slope units and ``rhs_`` tree pins, up to 424 ps against 320 ps. The routed ECO reports them and does not repair them.

.. image:: seaspray_top_final.png

Sign-off
--------

A first whole run on the layout before the grid fix stopped by hand after 20 minutes, when the fixed layout was ready. It had failed three items that the configuration had to answer: ``structure`` on 24 unread AHB-Lite inputs (``haddr[31:17]``, ``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]``, which the interface ignores), ``equiv`` and ``rtl`` on the tiles' scan inputs, which scan stitching rewires (now listed under ``[[inserted]]``), and ``rtl`` on three registers left undecided beside those differences. The bench passed (43 s for the four runs), as did coverage and the gate-level item (8 of 8).

The whole run on the layout above (``signoff run signoff/seaspray_top.toml --out build/signoff/top -j 6 --record``, commit c2c1db2) started at 22:56 and ended at 01:10 with:

::

    SIGNOFF FAIL seaspray_top (not signed off): 14 passed; failed: equiv, rtl, crossings, ir, corners, parasitics, slack, clocks, sdc, constrained, exceptions; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The whole list is in ``top_8_signoff.txt`` and its figures went to ``signoff.csv``. Passed: size, design, structure, bench, coverage, gatesim (8 of 8), mutants (3 of 3), placement, grid, power (569 mW), macros (19 of 19), levels (the tile's run tile_4 on this GDS and RTL), goals and lock.

Most of the failures are not findings about the design. The kernel's out-of-memory killer stopped five sessions of 19 to 24 GB each (exit -9): the routing item's shape reader, whose loss also left drc and lvs without a result, the functional timing at TT, whose loss took slack, clocks, sdc, constrained, exceptions, corners and parasitics with it, and both IR drop sessions. The run had six jobs, two such sessions could overlap, and a flat timing session of 16 GB of ours was running beside them, which it also killed. The next run must have the machine to itself and fewer jobs.

The findings are these:

* ``equiv`` and ``rtl``: the tiles' 32 scan inputs differ from the RTL, because scan stitching joins the tiles' chains into the top's after synthesis. ``[[inserted]]`` takes only the top's own ports (``u_tile_*/scan_in* matches no port of the final netlist``), so these block inputs stay compare points. Stitching the tiles into the top's chains in the RTL would answer it. The three registers that ``rtl`` left undecided in the first run were not reported again.
* ``crossings``: 418 crossings had no entry. The configuration now lists them.
* Timing, from the four mode and corner sessions that finished:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, clk (ps)
     - Hold (ps)
     - Slew misses
   * - func, SS
     - -9.0
     - +17.3
     - 12
   * - func, FF
     - met
     - +6.0
     - 5
   * - shift, FF
     - met
     - +6.0
     - 5
   * - shift, TT
     - met
     - +13.4
     - 5

The hold miss of top_7 is gone: the worst hold path at FF now runs inside the hub (``u_step.u_reduce.input_sum`` to ``u_reader.rhs_data``), and the tiles into their banks' SRAMs meet. The reader took every net's parasitics, with no warning against the SPEF. Setup misses by 9.0 ps at SS on three paths from the weight memory into the tap broadcast's stencil add (``u_weights.u_macro`` to ``u_broadcast.tap_weight[15]``), where our own timing read -1.4 ps. The weight memory has a typical view only, so both figures are estimates, and the path needs a routed ECO or a register in the stencil add. The slew misses are the ``rhs_`` tree's buffers and tile pins that the flow's report lists too, and at SS also repair cells by the slope units.

Not checked
-----------

The deck, the layout's trace, the routing rules, IR drop and the functional TT and shift SS timing have no result from this run, because their sessions were killed. The flat timing script of our own (``make flat-timing-top``) has not been run on this layout.
