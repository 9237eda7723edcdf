Top run 17: top_16's routed layout with a tighter clock aim and repeated limit rounds in the ECO
================================================================================================

Run top_16 ended with one slew over the cells' limit (``broadcast_stall_leaf_00_1/A``, 321.2 ps against 320 ps, on a stall tree net that the ECO's single routed limit round had rerouted) and with a clock spread of 99.0 ps by the ECO's estimate, which flat timing read as 102.0 ps (runs/flat_timing.rst). This run repeats the routed ECO and the final stage on top_16's routed database (its stages up to the detailed route, unchanged) with two changes to ``flow/seaspray_top/eco.tcl``:

* the clock aim of the pads is 90 ps in place of 95;
* the limit rounds on the routed wires go on while misses remain, three at most, in place of one.

``make final-top route-picture-top``, eight threads, 20:00 to 20:26 on 2026-12-23, in a work tree at commit 049eda6 with these changes. Figures are the flow's own, with the SRAMs' typical-only views: estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - routed ECO
     - +7.6
     - +7.6
     - clock spread 121.1 ps before the pads, 285 pads, 92.6 ps after (the flow's estimate; top_16: 186 pads, 99.0 ps); 26 limit drivers grown, 5 far loads buffered; one routed limit round (4 misses) left none; 0 router violations
   * - final
     - +7.7
     - +7.6
     - 0 slew, capacitance or fanout misses at the cells' limits; area 297,014 um2; worst setup ``slope_valid`` into the ingress buffer, worst hold inside the slope wrapper ``u_slope_3``

Broadcast paths on the final layout: stall +79.5 ps (``u_tile_01``), weight and taps +94.9 ps (``u_tile_00``), rhs\_ +110.5 ps (``u_tile_07``).

The flat timing of this layout was started and stopped after 16 minutes, so that the sign-off run of top_16 beside it would not run out of memory; its clock spread has not been measured. No sign-off has run on this layout. Its hold (+7.6 ps in the flow) is below top_16's (+9.3 ps), and on top_13 sign-off read hold 9.2 ps below the flow, so hold at FF is the first thing to read in its sign-off. Its final picture is ``top_17_final.png``.

The flow at this record's commit makes this layout; the sign-off results in runs/top_16.rst are of top_16, made by the flow of commit fb4d886.
