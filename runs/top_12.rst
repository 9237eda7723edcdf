Top run 12: the slope reader's pair select held in sixteen copies
=================================================================

This run took the top from synthesis to GDS (``make final-top route-picture-top``, eight threads, started 10:58 on 2026-12-23) in a work tree at commit f12fe73 with one RTL change that was never committed: ``u_reader.data_half``, which selects the wrapper pair for all 512 bits of the beat's words, became sixteen registers ``data_half_copy[15:0]``, each loaded from ``return_half`` and each selecting one 32-bit slice. The reason was the placed worst path of top_10 (-63.4 ps), which spent 331 ps in the select's buffer tree before the first multiplexer. The sign-off bench (``--only design,bench``) passed 8 of 8 runs with the change, with the same cycle counts. Flow and tiles as in run top_10, except that the routed ECO needed the fix of the next paragraph. Figures are the flow's own, with the SRAMs' typical-only views, so they are estimates.

The routed ECO stopped at first with an error of the buffer insertion: one of its far loads was the input of a planned tree buffer (``broadcast_rhs_data_158_bus_south_2/A``), which is dont_touch. The ECO now frees such a buffer for the insertion and keeps it again after, as it did for the tree's nets (``flow/seaspray_top/eco.tcl``, ``buffer_stuck_loads``). The run then went on from the routed stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - synthesis
     - 
     - 
     - 49,041 cells (top_10: 49,004)
   * - placement
     - -57.2
     - -4.5
     - ``u_sequencer.tile_beta[16]`` to ``band_beta[16]``; the slope reader's paths are no longer among the worst (top_10: -63.4 on ``data_half``)
   * - clock tree
     - -14.7
     - -4.5
     - ``slope_valid`` into the ingress buffer (top_10: -24.9)
   * - global route, after repair
     - -6.5
     - +6.2
     - no overflow; ``u_reset.rst_hub_n`` to ``u_step.rr[18]`` (top_10: +7.7)
   * - detailed route
     - -13.7
     - -0.3
     - 1 router violation; ``slope_valid`` into the ingress buffer (top_10: +7.5, 0 violations)
   * - routed ECO and final
     - -2.0
     - +5.8
     - 47 limit drivers grown, 16 far loads buffered, 2 router violations, 12 slew misses (up to 607 ps at a load-slew buffer near the slope macros, x 31 to 35 um); area 297,258 um2

Worst broadcast slack at any tile on the final layout: stall +46.9 ps, weight and taps +63.2 ps, rhs\_ +82.3 ps, all met.

The copies took 6.2 ps off the placed miss, which is still 5.7% of the period, and the layout after it came out worse than top_10's at every later stage. The change was not taken: the RTL stays as in 744c126, and top_10 remains the layout for sign-off. The slew misses by the slope macros show the data stage's multiplexers crowding there; a select held close to each slice does not cure that.

``top_12_final.png`` is this run's final layout (the same picture script as top_10's).
