Top run 1: first placement of the top
=====================================

The first top placement used the floorplan as derived (897.75 x 718.20 um, the keep-out, 16 slots in the serpentine) with the hub as a region in the spine. Synthesis of the top gave 45,244 cells with 10,105 flops, over the 36,000 cells planned. The placement missed the clock by far::

    setup_wns_ps -441.6
    setup_tns_ps -231409.8
    hold_wns_ps 2.2

The worst paths fell into five groups: the chain end at ``scan_out[14]`` from ``u_tile_07`` at the far corner, the slope reader's ``rhs_data`` to the tiles in the east (the reader sat by the slope macros in the west), the stall and bank address to the far banks, which repair had buffered as chains of 30 buffers, the bank bridge's read of all sixteen banks, and the partial dot products into the reduction.

A second run gave the tiles' clock pins their tree's mean latency back, to align the tiles' registers with the top's ideal clock. The worst slack fell to -585.8 ps. The path report showed why: the tile's timing model carries its own clock tree (``max_clock_tree_path``), and the timer already puts the tile's registers in step with the top's ideal clock, so the latency was counted twice. We took that setting out.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Change
   * - 1
     - -441.6
     - -231.4
     - first placement
   * - 2
     - -585.8
     - -985.1
     - latency added at the tiles' clock pins, then removed

Not run: the clock tree, routing and sign-off at the top.
