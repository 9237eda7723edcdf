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

Its final layout is ``top_13_final.png`` (it was ``seaspray_top_final.png`` until run top_16).

Sign-off
--------

The sign-off command ran on this layout in two ``--only`` runs side by side, from 12:40, from the checkout at 0a1369f: the deck alone (``-j 9``), and every other check that the layout or netlist decides, with the gate-level simulation (``-j 4``). The bench, coverage and mutants were left out of this run: the RTL and the testbench are those of run top_9, where all three passed, and CI runs them on every landing.

Results (``top_13_signoff.txt``):

* Passed: lock, size, structure, design, equiv (6 of 6), rtl (6 of 6), placement, gatesim (8 of 8), crossings (7 of 7), power (4 of 4, the SRAMs' power from their views only), grid (7 of 7), parasitics and corners. Slack passed all 36 of its timing items and failed only on the stale open row of top_9's miss: the worst setup is +15.2 ps at SS in the functional mode (``est_ready`` into ``u_estimate.est_data[51]``; the flow read +16.4), the worst hold +0.7 ps at FF in both modes (``slope_data[12]`` into the ingress buffer; the flow read +9.9). Lvs passed all 7 of its items (no short, no open) and failed only on its stale row.
* Electrical, 10 of 13: one slew miss at SS in both modes, ``u_tile_11/rhs_data[50]`` at 321 ps against 319.9 ps, a tile pin that the flow reads inside its limit; and ``port_buffers``: 55 inputs, ``est_ready`` and the AHB-Lite inputs among them, meet logic with no buffer between. The top's placement had never buffered its ports (the tile's does); a trial that adds them (run top_14) was not kept.
* IR drop, 0 of 2: 3.37% on VDD and 3.31% on VSS against 2%, both at the weight memory (``u_weights.u_macro``, at 534.6, 362.3 um). An estimate, since the SRAMs' power comes from their views only. This is the first IR result on the top: the earlier runs lost it to memory (top_8) or a full disk (top_9).
* The deck (drc), OPEN, 3 of 6 items: 902 judged markers of M4.S.2, 4 of M4.W.5 and 1 of V1.S.3, on the 1,296 of the die's 6,480 windows that the command drew. The project's recheck script (``flow/checks/drc_recheck.py``, given the M4.S.2 rule for this run) applied each rule again around all 992 M4.S.2 and 834 M4.W.5 markers of the window reports, within 0.5 um, to ``final.gds``: none was found there, and each of the first 15 of each rule was found in its own window file. Given a window file as the design, on that window's own markers, the script exits 1. These markers are therefore the command's window files' and stand as a tool row in signoff/pending; the V1.S.3 marker was not rechecked.
* Clocks (16 of 16), sdc (21 of 21) and macros (19 of 19) passed later in the run. Routing rules, constrained, exceptions, levels, goals and faults had no result at 15:45, when this record was last written; the run was left going.
