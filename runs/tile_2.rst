Tile run 2: array budgets and leakage recovery
==============================================

The top's floorplan put the hub up to 644 um from a tile's east edge, not the 410 um the port budgets were first written for. We raised the budgets of the hub inputs (``tap_*``, ``stall``, ``step_*``, ``rhs_*``, ``rst_n``) from 250 to 350 ps and of ``dot_*`` from 250 to 350 ps. All of them are caught or launched by boundary registers in the tile, so the tile gave up little.

Repair had swapped many cells to SLVT. We added a pass of ``repair_timing -recover_power`` after setup repair, which returns cells on paths with slack to LVT. The tile RTL also changed between the runs (13,526 flops), and the layout scripts were brought to OpenROAD's own commands (the floorplan by die and core area, no virtual tree in global placement, the ``scan_en`` tree built with its case analysis lifted). The figures are those of the final scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - cells after synthesis
     - 50,265
     - 50,410
   * - flops
     - 13,252
     - 13,526
   * - tile (um)
     - 131.0 x 115.56
     - 132.35 x 115.56
   * - placed cells (without taps)
     -
     - 56,360
   * - SLVT share placed
     -
     - 5.9%
   * - WNS placed (ps)
     - +41.2
     - +47.4
   * - WNS after the tree (ps)
     - +24.9
     - +7.8
   * - hold after the tree (ps)
     - +10.0
     - +10.0
   * - mean clock latency (ps)
     -
     - 293.0

The worst path after the tree runs from the boundary register ``alpha[3]`` into the update multiplier (``u_update.u_alpha_q.partial[0][18]``). The early sign-off run on this placement (``make early-tile``) passed lock, placement, exceptions, constrained and sdc. The layout check passed all ten items.

Not run: routing and the full sign-off.
