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
