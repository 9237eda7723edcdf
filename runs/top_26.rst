Top run 26: the tiles' own grids, on a new machine
==================================================

This session started on a new machine with an empty build folder. The whole build, tile and top, was rebuilt from commit 8565f2c, the tile passed its whole sign-off run again, and the top's drop at the tiles was traced and mended in the grid. Top_26 is the layout of commit 2c8c402: top_25's flow and RTL, with a grid of its own over each tile and a faster buffer in the port stage.

Rebuild of top_25
-----------------

``make final-top`` ran from an empty build folder at eight threads, 08:44 to 09:42 (58 minutes, with the tile's sign-off beside it from 08:56). Every figure came out as top_25's: the hold stage read -2.77 ps before its repair and +8.30 ps after it, with three buffers. ``make views-top handoff-top route-picture-top bumps-top`` then left the committed views, the picture and the bump list unchanged.

The tile's whole sign-off run on this build passed, SIGNOFF PASS with 27 checks, 08:56 to 11:00 (``tile_11_signoff.txt``): setup +23.3 ps, hold +8.1 ps, 25.515 mW, bench 40 s.

The top's drop at the tiles
---------------------------

Sign-off's ``--only power,ir`` on the rebuild (09:46 to 11:42) ran while the tile's run was still going. It found no finished run of the tile, counted each tile at its Liberty power (162.25 mW in all, against 569.56 on top_21) and read 1.37% on VDD at ``u_weights.u_macro``. That figure leaves out the tiles' current and says nothing about them (``top_26_signoff.txt``). It does show the top's own part: without the tiles' current every node stays under 9.6 mV.

The drop that matters is at the tiles. Sign-off hangs each tile's 36 mA on one node of its M5 pins near the tile's centre. On top_21, with the same grid, that node read 18.1 mV at ``u_tile_13`` while the cells beside the tiles read 11 mV at most. The layout tool's solver, with the same single node, reads only 3.2 mV there, and setting the cut layers' resistance changes nothing in its result. OpenROAD's solver, with the platform's layer and via resistances, reads 16.5 mV at the same node, so it serves for grid trials (``flow/checks/drop_estimate.tcl``, ``make drop-estimate-top``). The first row below is the rebuilt top_25's final DEF itself. For each other row the layout tool drew the grid again on that database and wrote it as a DEF. OpenROAD's solver took 28 to 39 minutes and 22 to 29 GB a run at four to eight threads. These runs used a scratch copy of that script, with the same commands and without its input checks.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop on VDD
     - Where
     - Worst tile
   * - top_25 (M6 7.2 um, M7 14.4 um, M8 and M9 12.6 um)
     - 16.5 mV, 2.36%
     - ``u_tile_13``
     - 16.5 mV
   * - M8 and M9 at 6.3 um
     - 14.7 mV, 2.10%
     - ``u_tile_14``
     - 14.7 mV
   * - M6 at 3.6 um and M7 at 7.2 um over the whole die
     - 10.5 mV, 1.50%
     - ``u_tile_01``
     - 10.5 mV
   * - M6 at 3.6 um and M7 at 7.2 um over each tile only (top_26)
     - 12.5 mV, 1.78%
     - a cell at (5.3, 256.8) um, west edge
     - 10.9 mV (``u_tile_01``)

The mesh above the signal layers gains little, since the drop lies close to the tile's node. Halving the M6 and M7 pitches over the whole die was laid out too. Global route had no overflow at -15.7 ps, but after the routed ECO setup stood at -24.5 ps, from ``slope_data[5]`` into ``u_ingress.buffer_entry[1][5]``, because the straps took tracks from the slope stream's wires (top_15, which halved M5 as well, missed by 37 ps). That run then stopped on a full disk. The M8 and M9 trial was laid out as far as the routed ECO and stopped once its estimate was known. Its placement already differed from top_25's, so a change of the grid is a new layout.

Top_26 gives each tile a pdngen grid of its own, with M6 straps every 3.6 um and M7 straps every 7.2 um, in line with the top's and joined to the tile's M5 pins, the top's M7 and the M8 mesh (``flow/seaspray_top/grid.tcl``). The channels between the tiles keep the top's pitches.

The layout
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Notes
   * - placement
     - -30.5
     - -0.8
     - 293,589 um2
   * - clock tree
     - -38.2
     - +1.3
     -
   * - global route
     - -1.6
     - +6.7
     - no overflow (top_25: -3.9 ps)
   * - detailed route
     - -10.0
     - -0.3
     - 0 violations
   * - routed ECO
     - +18.6
     - +8.8
     - 0 violations, 0 wiring faults, clock spread 92.6 ps (top_25: +7.5 ps)
   * - port stage
     - -0.5
     - +8.8
     - 2 ports mended; -8.8 ps with the former BUFx2
   * - hold stage, on OpenROAD's extraction
     - +6.44
     - -1.89 before, +6.77 after
     - 3 hold buffers, 0 violations, 0 wiring faults
   * - final, the flow's own extraction
     - -0.5
     - +8.8
     - 297,361 um2

The port stage mended ``slope_last``, whose logic loads the placement's repair had hung on the port net, and ``est_data[83]``, as on top_25. The BUFx2 that it put in front of ``remap47290`` was legalized 8 um away and cost 34 ps, leaving the path at -8.8 ps. The stage now uses a BUFx4f SLVT for inputs (commit 2c8c402): 25 ps, and -0.5 ps by the flow's own extraction. The path carries three hold buffers (90 ps) between the slope port and ``u_ingress.buffer_count[1]``. On the parasitics of OpenROAD's extraction, which sign-off runs, the hold stage read that layout at +6.44 ps of setup. On top_25 sign-off read setup 0.5 ps below the hold stage's figure and hold within 0.1 ps of it.

Timings: floorplan to GDS 41 minutes beside other runs, the port stage onwards 13 minutes.

Sign-off's drop on top_26 (``--only power,ir``, 13:25 to 15:53, after the tile's own run) passes on both nets: 1.74% on VDD (12.1 mV at ``u_tile_06``) and 1.45% on VSS (10.1 mV at ``u_tile_12``), at 570.95 mW with each tile at its own run's 25.51 mW. Its only failure was the pending row of the former miss, now removed. The project's estimate below read 11.9 mV on VDD, 0.2 mV under sign-off.

The project's drop estimate on top_26's own final DEF (``make drop-estimate-top``, 13:28 to 14:04, 2,143 s and 23 GB at six threads) reads 11.9 mV, 1.70%, at ``clkbuf_leaf_24_clock_net_registers_north_2_hub`` (545.2, 422.6) um, and 11 mV at most at the tiles' nodes:

.. code-block:: text

   worst 11.9 mV (1.70%) at clkbuf_leaf_24_clock_net_registers_north_2_hub (545.2, 422.6) um
   Total power      : 6.20e-01 W
   Worstcase IR drop: 1.19e-02 V

The routing check
-----------------

Sign-off's routing check had never finished on the top. Before running it again, OpenROAD's router checker (``drt::check_drc``) ran over the rebuilt top_25's final DEF in 23 strips, in scratch sessions of up to 12 GB. It reported 2,120 distinct markers (1,291 Lef58EolKeepOut, 277 Metal Spacing, 249 Lef58SpacingEndOfLine, 170 Corner Spacing, 133 Min Width). Every one lies within 45 nm of the outer edge of one of the checker's own tiles (3.99 um), where it reads a via pad or a patch without its neighbours, and none came back when the checker ran again on a box 10 nm larger than the marker. Two faults drawn into a copy of one window (an M5 patch 12 nm from another net, a 24 x 10 nm sliver) did come back on that recheck. The router's own check reads 0 violations at every routed stage. Sign-off leaves such edge markers out, by its own description.

Sign-off's ``--only routing,macros`` on the rebuilt top_25 ran from 11:34 to 15:48, one job. Macros passed 19 of 19. The routing check went over the die in strips twice, with two sizes of the checker's tiles, and gave the top its first verdict: 0 rule violations, 0 opens among 144,895 signal nets, 0 shorts, nothing outside the die or above M7. Its one failure was the pending row of the unfinished check, now removed. It has not run on top_26, whose router check also reads 0 violations.

Not run
-------

- Sign-off on top_26 apart from the early check of its placement (5 of 5 passed, 13:29 to 13:35), power (4 of 4) and the drop. ``--only slack,electrical`` (14:09 to 15:53, one job) gave no verdict: the out-of-memory killer ended its SS session, with the drop run and the routing check beside it. The routing check, DRC and the other checks have not run on this layout.
- DRC on the rebuild: the tool rows for M4.S.2 and M4.W.5 were not tried again this session.
