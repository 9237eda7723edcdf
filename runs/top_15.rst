Top run 15: denser power grid, port buffers before timing-driven placement, slew margin in the ECO (not kept)
============================================================================================================

The sign-off of top_13 missed IR drop (3.4% against 2%, at the hub), ``port_buffers`` (55 inputs without a buffer) and one slew (321 ps against 319.9 ps). This run took three changes together through the whole top flow, from the floorplan to the final stage (``make final-top route-picture-top``, eight threads, 16:33 to 17:30 on 2026-12-23), in a work tree at commit 35061f0 with the tile and synthesis of that commit:

* the grid's M5 and M6 straps at 5.4 um and its M7 straps at 10.8 um, half of top_13's pitches (the grid trial of runs/grid_trial.rst read 4.3% for top_13's grid and 1.6% for this one with the layout tool's own solver);
* ``buffer_ports -inputs`` ahead of the timing-driven global placement, so that the placer places the port buffers with their loads (run top_14 added them after it);
* the routed ECO mends slews down to 310 ps, 3% under the cells' 320 ps limit, since sign-off's extraction of top_13 read a pin at 321 ps that the flow had inside its limit.

Figures are the flow's own, with the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - placement
     - -53.4
     - -6.5
     - 142 input buffers (BUFx3); top_13: -63.4
   * - clock tree
     - -32.1
     - +3.3
     - top_13: -24.9
   * - global route, after repair
     - -49.7
     - +9.5
     - no overflow; the repair started at -123.4 ps on ``u_tile_11/rhs_data[46]`` (top_13: +7.7 ps after repair); the broadcast paths lost 20 to 100 ps against top_13 at the same lengths
   * - detailed route
     - -37.8
     - +0.9
     - 0 router violations
   * - routed ECO
     - -37.2
     - +9.8
     - 33 limit drivers grown, 7 far loads buffered, one limit round on the routed wires (5 misses); 34 router violations (23 shorts) in two clusters, at x 12.6 to 13.2 um and x 176 um, y 109 to 131 um, the gaps between the slope macros' pairs; ``est_ready`` into ``u_estimate.est_data[86]`` through a chain of hold buffers
   * - final
     - -37.2
     - +9.8
     - 0 slew, capacitance or fanout misses at the cells' limits; area 297,025 um2

The denser grid takes twice the M6 and M7 tracks that the broadcast and clock trunks are held to, and the M5 and M6 tracks by the slope macros' pins, where the router's violations lie. The layout is worse than top_13 in setup and in routing, so the changes were not kept as they stand: the grid that followed (runs/grid_trial.rst) keeps M6 and M7 closer to top_13's pitches. No sign-off ran on this layout. Its final picture is ``top_15_final.png``.
