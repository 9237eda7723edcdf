Lanes per tile from the first synthesis
=======================================

The specification plans four lanes per tile and allows three to five after trial synthesis, to bring the block near the estimate of about 400,000 placed cells (24,000 a tile and 18,000 for the top's own logic). We synthesized the tile at three, four and five lanes with the project's synthesis script at the slow corner, from the RTL of commit ea7463f with only ``LANES`` changed in the package. Three and five lanes were synthesized only, not simulated.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Tile cells
     - Tile registers
     - Tile cell area (um2)
     - Total, 16 tiles and the top's 44,993
   * - 3
     - 43,184
     - 11,935
     - 6,841
     - 736,000
   * - 4
     - 50,241
     - 13,526
     - 7,868
     - 849,000
   * - 5
     - 54,585
     - 14,514
     - 8,490
     - 918,000

Only about 7,000 cells a lane follow the lane count (the multiplier, accumulator and two window columns). The rest of the tile (the window's four border columns, the 64 exact right-hand side sums and the per-point S sums, the update unit with its three 24 x 24 multipliers, the dot product and the control) does not shrink with fewer lanes. So no lane count comes near 400,000. Three lanes is nearest, at 736,000.

We keep four lanes. At three lanes 32 columns and 64 points are not multiples of the lane count, so the sequencer and the right-hand side would need partial groups, which the RTL does not have. The schedule would also put an iteration at about 5,267 cycles against 5,333 (98.8% of the limit) and the frame at about 50,200 against 53,333. Five lanes misses both cycle limits (specification, Cycle budget). The measured four-lane figures are 3,917 cycles an iteration and 39,002 a frame (testbench workload run, commit 652ab0e).

The cell total stays open against the 400,000 estimate. The largest savings that remain are the right-hand side sums, which the plan places in the window's own flops (about 4,000 cells a tile), and sharing the update unit's multipliers with the lanes.
