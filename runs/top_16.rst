Top run 16: grid at 5.4, 7.2 and 14.4 um, port buffers, slew margin and clock pads
==================================================================================

The flow of commit fb4d886, from the floorplan to the final stage (``make final-top route-picture-top``, eight threads, 18:31 to 19:08 on 2026-12-23, in a work tree with the tile and the synthesis of top_13, then moved to the checkout, where ``make final-top`` at fb4d886 finds nothing to redo). Against top_13:

* the grid's M5, M6 and M7 straps at 5.4, 7.2 and 14.4 um (top_13: 10.8, 10.8 and 21.6), chosen by the grid trials of runs/grid_trial.rst;
* ``buffer_ports -inputs`` before the timing-driven placement: 142 input buffers;
* the routed ECO mends slews down to 310 ps, 3% under the cells' limit;
* the routed ECO times the clock on the extracted wires (``flow/seaspray_top/clock_spread.tcl``): the tiles' registers from each tile's clock pin plus the late insertion of its slow view, the top's registers and SRAM clock pins as timed. Each leaf net whose earliest sink comes more than 95 ps ahead of the latest sink gets pads (BUFx2) in front of its driver, about 14 ps each, ahead of the repairs.

Figures are the flow's own, with the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - placement
     - -82.0
     - -8.5
     - ``u_step.u_reduce.sum[0]`` into ``u_step.u_divider.denominator_magnitude[62]``, through the magnitude's carry chain (top_13: -63.4 on the slope reader's pair select)
   * - clock tree
     - +4.0
     - -80.8
     - 
   * - global route, after repair
     - -10.3
     - -1.2
     - no overflow; ``u_reset.rst_hub_n`` into ``u_bank_00.bank_addr[3]``
   * - detailed route
     - -14.4
     - -4.0
     - 0 router violations; the weight memory into ``u_broadcast.tap_weight[9]``
   * - routed ECO
     - +14.7
     - +9.3
     - clock spread 121.1 ps before the pads, 186 pads on 157 leaf nets, 99.0 ps after (the flow's estimate); 28 limit drivers grown, 4 far loads buffered, one limit round on the routed wires (5 misses); 0 router violations
   * - final
     - +14.7
     - +9.3
     - one slew over the cells' limit: ``broadcast_stall_leaf_00_1/A``, 321.2 ps against 320 ps, on a stall tree net that the routed limit round's route moved; area 296,997 um2

The worst slack of the broadcast paths at any tile on the final layout (``reports/final_broadcast.txt``): stall +81.7 ps (``u_tile_07``), weight and taps +93.6 ps (``u_tile_00``), rhs\_ +107.1 ps (``u_tile_11``), and the stall into the bank wrappers +76.8 ps (``u_bank_01``).

The placed slack is worse than top_13's, on another path (the divider's magnitude, which meets after the clock tree), so placement alone still misses the 5% aim. The stall tree's slew miss comes after the ECO's one routed limit round; a second round would have mended it, and is not yet in the flow.

``seaspray_top_final.png`` is this run's final layout.

Sign-off
--------

The sign-off command ran on this layout in two ``--only`` runs side by side from 19:10, from the checkout: the deck alone (``-j 5``, 2 hours 2 minutes) and every other check (``-j 6 --record``). A whole run of top_13 at six jobs, started at 17:36, was stopped by the out-of-memory killer at its own process (46 GB) and is not counted; a first start of it stopped on a full disk. Excerpts are in ``top_16_signoff.txt``.

* Passed: lock, size, structure, design, equiv, rtl, bench (8 of 8), coverage, mutants (3 of 3), placement, gatesim (8 of 8), crossings (7 of 7), grid (7 of 7), power (4 of 4), parasitics and corners. The port buffers now pass: ``port_buffers`` is no longer among electrical's misses.
* Slack, 34 of 36: setup met in every mode and corner, worst +17.0 ps at SS in the functional mode (``slope_last`` into the ingress); hold misses by 1.9 ps at FF in both modes, on one endpoint, ``slope_data[57]`` into ``u_ingress.buffer_entry[1][249]``, where the flow read +9.3 ps at its fast corner. The input budgets make the flow's hold 11 ps kinder than sign-off's on this path (top_13: flow +9.9, sign-off +0.7).
* Electrical, 7 of 13: six slews over 320 ps at SS in both modes, worst ``_073233_/A1`` and ``_074173_/B2`` at 331.6 ps, then ``rebuffer28458/A`` (325.5), ``broadcast_stall_leaf_00_1/A`` (325.1), ``broadcast_rhs_data_169_bus_south_2/A`` (324.7) and ``remap51419/C`` (321.2); ``broadcast_stall_leaf_00_1/A`` also at TT (323.1) and FF (330.7). The flow's final report had only the stall tree pin over (321.2 ps), and the ECO had brought the rest under 310 ps, so sign-off's slews run 3 to 7% above the flow's on these nets; the cause is not yet studied.
* Deck: fails on M4.S.2 (1,028 judged markers) and M4.W.5 (4), both tool rows: ``drc_recheck.py`` finds none of the 1,126 M4.S.2 and 904 M4.W.5 markers of the window reports in final.gds, and each of 15 tested in its window file. The V1.S.3 marker of top_13 is gone, so its row was removed. The deck ran on 1,296 of the die's 6,480 windows, as the command draws them.
* IR drop, 0 of 2: 2.78% on VDD at ``u_tile_12`` (819.2, 69.7 um) and 2.84% on VSS at ``u_tile_13`` (642.1, 69.7 um), against 2% (8,441 s into the run). The hub, where top_13 read 3.37%, no longer holds the worst; the south row of tiles does, whose M5 supply pins the top reaches by its M6 straps. The layout tool's solver (runs/grid_trial.rst) read 1.97% for this grid and put its worst at the hub, so it prices the tiles' current lower than sign-off, which takes each tile's power from its own run (25.5 mW). An estimate, with the SRAMs' power from their views.
* Passed later in the same run (by 21:57): constrained (19 of 19), clocks (16 of 16), exceptions (3 of 3), sdc (21 of 21), lvs (7 of 7: no short, no open in the GDS's trace) and macros (19 of 19).
* No result at this record's writing: routing, levels, goals, faults and record, still running.
