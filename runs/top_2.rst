Top run 2: hub, regions and constraints
=======================================

This run gathers the changes that followed run 1. Each was tried in turn over several placements, and the worst slack of the intermediate placements moved by up to 200 ps between draws, so only the start and the end are tabled.

* The hub box is placed where the farthest tile control edge is nearest, which is 643.8 um away, not 410 um as the plan assumed. The tile is twice the planned area and the outline grew with it.
* The regions had lost most of their cells: the scan swap makes each flop anew, and repair rebuilds and resizes cells, which drops them from their group. The placement script now puts cells back into their groups by name before placement and after repair. The slope reader's ``rhs_`` register joined the hub, the rest of the reader stays by the slope macros.
* In the functional mode, setup is no longer checked at the flops' SI pins, the tiles' ``scan_in`` pins and the ``scan_out`` ports. The first run had timed the chain's hops across the array (``scan_out[3]`` at -2006.8 ps in one draw).
* Repair gets a fanout bound of 24 and high effort, so that stall and the bank address get trees instead of chains of buffers.
* Repair left 36.7% of the cells SLVT in one draw, against the bound of 28%. A pass now returns the SLVT cells with the most slack to their LVT twins until 27% are left (9,179 cells in that draw). In the final draw repair left 22.1% and the pass changed nothing.
* The layout scripts now keep to OpenROAD's commands. The router's own settings (high repair effort, the tree's skew bound) moved into the tools' hook file, and two of its own options were dropped: the timing of ports against a virtual tree in global placement, and the buffering of case-analysis nets, which the script now gets by lifting the case analysis of ``scan_en`` during ``repair_design``. The draw before that change reached -390.7 ps (TNS -183.3 ns), the final one -584.1 ps. We have not separated the option's share from the spread between draws.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS (ps)
     - -441.6
     - -584.1
   * - TNS (ns)
     - -231.4
     - -338.3
   * - hold, ideal clock (ps)
     - +2.2
     - +5.1
   * - placed cells (without taps and macros)
     -
     - 96,083
   * - SLVT share
     -
     - 22.1%
   * - density overflow of the placer
     - 0.100
     - 0.087

The remaining misses are single-cycle paths across the array, which the floorplan cannot shorten below the hub's reach::

    u_reader.data_words[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  929.21 1513.29 -584.08 (VIOLATED)
    u_bank_00.u_macro/addr_in[7] (fakeram_256x128)  920.00 1428.53 -508.53 (VIOLATED)
    u_bank_00.u_macro/we_in (fakeram_256x128)  950.00 1170.16 -220.16 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Cause
   * - ``u_reader.data_words``
     - the slope wrappers' hold selection (``u_slope_2.hold_full``) steers 256 bits into the reader in one cycle
   * - ``u_reader.rhs_data``
     - the reader's shift logic by the slope macros feeds the ``rhs_`` register at the hub, 450 um away, in one cycle
   * - ``u_bank_NN.u_macro/wd_in``, ``addr_in``
     - the bridge's write data and the stall select reach the far banks (``u_bank_00``, ``u_bank_01``, ``u_bank_15``) in one cycle
   * - ``u_bridge.row_data``, ``access_rdata``
     - the bridge reads a 16 to 1 selection of the banks' read data, up to 600 um away, in one cycle
   * - ``u_step.u_reduce.group_sum``
     - the tiles' partial sums reach the first adder stage in one cycle
   * - ``u_bank_NN.u_macro/we_in`` from ``rst_n``
     - the reset's path through the test-mode bypass of its synchronizer, which case analysis should cut in this mode; synthesis merged the bypass into other gates, so the timer no longer sees the constant
   * - stall at the tiles
     - stall drives some 4,000 pins, and inside the tile it must reach the clock gates, whose clock comes 218 ps before the registers'

The stall and weight broadcast at every tile, from ``reports/place_broadcast.txt``, with the distance from the hub register to the tile pin:

.. list-table::
   :header-rows: 1

   * - Tile
     - Stall slack (ps)
     - Distance (um)
     - Weight slack (ps)
     - Distance (um)
   * - u_tile_00
     - -193.5
     - 503
     - -198.3
     - 458
   * - u_tile_01
     - -344.4
     - 630
     - -130.3
     - 582
   * - u_tile_02
     - -267.1
     - 476
     - -50.2
     - 502
   * - u_tile_03
     - -119.7
     - 348
     - +60.9
     - 374
   * - u_tile_04
     - +83.8
     - 259
     - -82.7
     - 205
   * - u_tile_05
     - -61.4
     - 387
     - -55.3
     - 254
   * - u_tile_06
     - -192.6
     - 586
     - -25.2
     - 585
   * - u_tile_07
     - -331.3
     - 763
     - -271.1
     - 668
   * - u_tile_08
     - -226.3
     - 636
     - -171.0
     - 540
   * - u_tile_09
     - -86.4
     - 459
     - +66.3
     - 458
   * - u_tile_10
     - +59.8
     - 330
     - -52.5
     - 428
   * - u_tile_11
     - -345.7
     - 507
     - -193.7
     - 605
   * - u_tile_12
     - -251.7
     - 634
     - -197.3
     - 710
   * - u_tile_13
     - -74.0
     - 457
     - -27.9
     - 538
   * - u_tile_14
     - +108.6
     - 280
     - -147.7
     - 358
   * - u_tile_15
     - +109.0
     - 347
     - -141.3
     - 387

These are placement figures with ideal clocks at the top and the tiles' models, not flat timing of the assembled top. The layout check passed all nineteen items on the final placement. The early sign-off run (in a scratch copy with a design description of our own) was made on the earlier draw of this run, with the same constraints: placement, exceptions, constrained and sdc passed, and it notes that the two setup exceptions on scan inputs at func.sdc lines 23 and 26 need the project's own proof or assertion that ``scan_en`` is low in functional operation. Not run: the top's clock tree, routing, flat timing and sign-off.
