Top run 3: a first clock tree at the top
========================================

We ran the tree builder on the placement of run 2, to see what the stock tree does at the top, with the SRAM clock pins taken off the tree and hung on the nearest leaf of the register tree of their own clock afterwards::

    clk   Latency 721.6 - 1115.4 ps, skew 393.8 ps, largest slew at a register 84.9 ps
    hclk  Latency 402.9 - 414.8 ps, skew 11.9 ps

    1201.41 source latency u_bank_10.u_macro/clk ^
    -692.57 target latency u_tile_10/clk ^

The ``clk`` tree is deep and uneven. It reaches the tiles' clock pins 700 ps in, so with the tiles' own 293 ps their registers clock near 1 ns, while the banks hung on leaves clock at 1.2 ns. Hold repair then added 26,210 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 2)
     - Clock tree
   * - WNS (ps)
     - -584.1
     - -376.7
   * - TNS (ns)
     - -338.3
     - -289.7
   * - hold (ps)
     - +5.1 (ideal)
     - +2.5
   * - cells (without taps and macros)
     - 96,083
     - 121,667
   * - SLVT share
     - 22.1%
     - 27.0%

The setup figures improve only because the tree's skew now happens to favour some paths, and the hold buffers show that the tree is not usable. The top needs the planned tree: a trunk from the south edge to the hub and an H-tree to the sixteen tile clock pins, the banks and the top's registers, balanced against the tiles' 293 ps. That is not written yet. Not run: routing and sign-off.
