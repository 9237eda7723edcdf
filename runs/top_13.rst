Top run 13: top_10 with the routed ECO's limit round on the routed wires
========================================================================

This run repeats the routed ECO and the final stage of run top_10 on top_10's routed database (the stages up to the detailed route are top_10's own files, rebuilt on the new machine from commit f12fe73 and unchanged), with the ECO of commit 0a1369f: after the route that follows the repairs, the wires are extracted again, and each limit miss they show gets one more round of driver growth and, where the driver is already the largest, a buffer of its own, before the nets are routed again. ``make final-top route-picture-top`` with eight threads, 12:15 to 12:37 on 2026-12-23, in a work tree at 0a1369f's flow; the build folder was then moved to the checkout, where ``make final-top`` at 0a1369f finds nothing to redo. The stage figures are the flow's own on the tile's views, with the SRAMs' typical-only views, so they are estimates.

Stages
------

Placement, clock tree, global and detailed route are those of top_10 (runs/top_10.rst): -63.4, -24.9, +7.7 and +7.5 ps setup, no overflow, 0 router violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - routed ECO
     - +16.4
     - +9.9
     - as in top_10 up to its route: 113 limit drivers grown, 40 far loads buffered, 5,309 hold buffers, 0 router violations. The routed limit round then found one miss, ``u_tile_06/rhs_data[85]`` (its driver ``broadcast_rhs_data_85_drop_north_3`` is a BUFx24), and gave it a buffer half way along its wire (``slew_mend158591`` at x 712.7, y 604.5 um); 0 router violations after it
   * - final
     - +16.4
     - +9.9
     - 0 slew, capacitance or fanout misses; area 297,221 um2

The worst slack of the broadcast paths at any tile on the final layout (``reports/final_broadcast.txt``): stall +73.4 ps, weight and taps +90.1 ps, rhs\_ +115.0 ps.

``seaspray_top_final.png`` is now this run's final layout.

Sign-off
--------

The sign-off command runs on this layout in two ``--only`` runs side by side, from the checkout at 0a1369f: the deck alone (``-j 9``), and every other check that the layout or netlist decides, with the gate-level simulation (``-j 4``). The bench, coverage and mutants were left out of this run: the RTL and the testbench are those of run top_9, where all three passed, and CI runs them on every landing.
