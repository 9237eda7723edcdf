Top run 6: a planned clock tree for clk
=======================================

In run 3 the stock tree reached the tiles' clock pins some 700 ps in, put the SRAMs on leaves as late as 1.2 ns, and showed 394 ps of skew, and hold repair added 26,210 buffers. This run replaces it with a tree planned from the floorplan, balanced against the tiles' own insertion delay, on the placement of run 5.

Design
------

``flow/seaspray_top/clock.tcl`` builds the planned part, and ``flow/seaspray_top/cts.tcl`` runs it and the tree builder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where it stands
   * - root
     - at the ``clk`` pin on the south edge (434, 0)
   * - trunk
     - along the south edge to the middle column's channel (x 537 um) and up it to the branch point (541, 363), repeaters at most 150 um apart
   * - halves
     - from the branch point along the channel to each half's bus, 4 um above the channel's middle, clear of the broadcast band below it
   * - H-trees
     - one for each half over the five column junctions, with its centre at column 2 and nodes at x 272 and 803 um; the middle junction hangs on the centre
   * - drops
     - one BUFx12f beside each tile's clock pin, fed from its column's junction
   * - register roots
     - one at the middle of each group of registers, a group being the registers nearest one junction and in one unit region, split at the middle of its longer side until it spans at most 120 um (28 groups), reached by repeaters first along the bus, which keeps them out of the keep-out
   * - SRAM buffers
     - one beside each SRAM clock pin, fed where the nearest register root is

The branch point divides the trunk so that both halves are equally long from it, their H-trees included. The planned buffers are BUFx16f and BUFx12f SLVT on M6 and M7, 103 in all. The tree builder fills in below each register root (``clock_tree_synthesis -clk_nets``) with SLVT BUFx4, BUFx8 and BUFx12f, 552 cells, aiming at 45 ps of slew at the clock pins. ``hclk`` keeps the tree builder's own tree (23.6 ps of skew), and the weight memory's ``wclk`` hangs on a buffer beside the driver of its nearest leaf.

The tiles' registers clock the tile's own insertion delay after its clock pin. We take that delay from the tile's slow view, midway between ``min_clock_tree_path`` and ``max_clock_tree_path`` at the slew of the pin, which gives 274 ps (the tile's clock tree report says 293 ps, with its own port driver in front). Pads of BUFx2 SLVT then bring every drop, register root and SRAM buffer to one aim, the latest of them, round by round, until each group's mean arrival is within 20 ps of it. That took 30 rounds and 757 pads. The pads and the tree builder's cells are SLVT because their delays shrink from the slow corner to the fast one about as the planned tree's do. With LVT pads the slow corner balanced just as well, but at the fast corner the registers spread over more than 100 ps.

Measurement
-----------

``flow/checks/clock_skew.tcl`` (``make check-clock-top``) times every ``clk`` register and SRAM clock pin at the top, and each tile's clock pin plus the tile's insertion delay from its view at the same corner and slew, midway between early and late arrival. It fails when the spread passes 100 ps or when a sink has no clock arrival. On the placement, which has no tree, it reads 52,059 ps and fails. An early version of this tree, with one register root at the branch point, read 216 ps and failed.

.. list-table::
   :header-rows: 1

   * - Sinks (slow corner)
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - tiles' registers
     - 16
     - 800.9
     - 806.7
     - 816.1
   * - SRAMs
     - 21
     - 784.0
     - 792.7
     - 799.1
   * - registers
     - 9,673
     - 773.8
     - 790.8
     - 823.4

::

    tile_insertion_ps 274.1
    skew_ps 49.6 limit_ps 100.0 PASS

At the fast corner (``CORNER=fast``, the tile's fast view, 169 ps of insertion) the same sinks spread over 68.0 ps. The tool's own ``report_clock_skew`` reads 369 ps, because it compares the registers with the tiles' clock pins, which by design run the tile's insertion delay ahead of the tiles' registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3, stock tree
     - Run 6, planned tree
   * - skew across the compute domain (ps)
     - 393.8 (tool's report, no tile insertion added)
     - 49.6 slow, 68.0 fast
   * - top's registers and SRAMs (ps)
     - 721.6 to 1,201.4 (tree builder's and path reports)
     - 773.8 to 823.4 (this check)
   * - hold buffers
     - 26,210
     - 7,255
   * - WNS (ps)
     - -376.7
     - -270.1
   * - TNS (ns)
     - -289.7
     - -196.0
   * - hold, fast corner (ps)
     - +2.5
     - +4.8

On the trial global route of the tree (``make route-trial-cts-top``) WNS is -297.5 ps, TNS -94.0 ns and hold -24.2 ps, since the trial repairs nothing. The broadcast paths after the tree, against the propagated clocks, in ``reports/cts_broadcast.txt`` and ``reports/cts_groute_broadcast.txt``:

.. list-table::
   :header-rows: 1

   * - Path
     - After the tree (ps)
     - Global route (ps)
   * - stall at the 16 tiles
     - +10.1 to +170.9
     - +18.4 to +176.1
   * - weight and taps at the 16 tiles
     - +231.9 to +360.6
     - +110.7 to +322.7
   * - ``rhs_`` at the 16 tiles
     - +183.9 to +350.8
     - +67.9 to +321.0
   * - stall at the bank wrappers
     - -115.3 (``u_bank_04``), then +52.6 to +187.2
     - -63.7 (``u_bank_04``), then +69.4 to +222.4

The stall loses 64 to 77 ps to the tree at the far tiles. The clock reaches the tiles' pins about 530 ps in, so the tiles' registers and the hub's part ways for some 570 ps each after the branch point or an H-tree's centre, and the 5% derates on those parts count against each other. ``u_bank_04`` misses because hold repair put four buffers (176 ps) behind the wrapper's write-data multiplexer, on the pin that also carries the tile's short write-data path, and the stall's path through the multiplexer takes them too.

Open
----

* The register clock pins reach 82 ps of slew at the slow corner in the slope wrappers' groups (``u_slope_0.hold_data[237]``), against sign-off's 60 ps at the typical corner, which we have not timed.
* Hold on the trial global route misses by up to 24 ps, unrepaired.
* 757 pads and a clock latency of about 800 ps are the price of meeting the tiles' insertion delay at that distance. A tile with less insertion delay would lower both.
* ``u_bank_04``'s write-data pins need their hold buffers on the tile's side of the multiplexer.
* Nothing is routed in detail or extracted, and the SRAMs' views are typical only, so every figure is an estimate.
