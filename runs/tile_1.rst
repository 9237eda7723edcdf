Tile run 1: first full-size tile
================================

The first synthesis of the tile RTL gave 50,265 cells with 13,252 flops and 7,813 um2 of cells, about twice the 24,000 cells that the plan estimated. At 58% of the scan netlist's area an 84.24 um tall tile (as tall as its bank) would have been 182 um wide, and five such slots make a top of 1,143 x 915 um. We made the tile 428 rows (115.56 um) tall instead, which gives the smallest top outline for this area (the floorplan document has the table). The tile came out at 131.0 x 115.56 um.

The flow swapped 13,252 flops to SDFHx1, stitched two chains and placed with timing at the slow corner::

    Design area 9333 um^2 62% utilization.
    setup_wns_ps 41.2
    setup_tns_ps 0.0

After the clock tree (latency 287 to 293 ps, 6 ps of skew between registers) setup kept 24.9 ps and hold was met with the 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - placement
     - +41.2
     - 0
     - -9.8 (ideal clock)
     - 62%
   * - clock tree
     - +24.9
     - 0
     - +10.0
     - 65%

Not run: routing, extraction and sign-off timing. Hold before the tree is read with an ideal clock and means little.
