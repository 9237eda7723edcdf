Top run 10: the weight memory's pins reached on M4, ECO margin 30 ps, far loads buffered
========================================================================================

This run takes the top from synthesis to GDS (``make final-top`` with ``LAYOUT_THREADS=8``, started 08:21 on 2026-12-23) on the RTL of 744c126 (the RTL of run top_9 and of commit 653d62a), the floorplan of 19a5870 and the routed ECO of 72557b5, with the tiles of run tile_4. Commit 653d62a holds exactly these inputs. The stage figures come from the flow's own timing on the tile's views, with the SRAMs' typical-only views, so they are estimates.

What changed
------------

* An M5 obstruction over a strip along the weight memory's pin edge, from 0.3 um west of it to 0.6 um inside. The memory's signal pins are 24 nm squares at its west edge, each 24 nm from the start of a supply pin on the same M4 track. In top_9 the router reached many of them by a via from M5, whose M4 enclosure covers that gap: 591 of the first detailed route's 1,063 violations and the 17 shorts to VDD and VSS that the sign-off's layout trace counted lay there.
* The routed ECO repairs setup to a 30 ps margin (15 before): top_9's sign-off timing read the slope reader's worst path (``u_reader.data_half`` to ``beat_data[204]``) at -14.1 ps where the flow read +13.8 ps. Limit drivers grow for up to five rounds (three before), and each limit miss whose driver is already the largest of its kind, or has no larger size, gets a buffer of its own on the way to the far pin (half way for a buffer, 15% of the way for a weak driver such as ``FAx1``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - synthesis
     - 
     - 
     - 48,965 cells, 14,909 registers (the netlist of top_9)
   * - placement
     - -63.4
     - -8.3
     - worst path ``u_reader.data_half`` to ``beat_data[155]`` (top_9: -62.4 on the same path)
   * - clock tree
     - -24.9
     - -8.2
     - skew across the compute domain 69.3 ps (``make check-clock-top``, limit 100)
   * - global route, after repair
     - +7.7
     - -6.4
     - no overflow (top_9: -60.9)
   * - detailed route
     - +7.5
     - -5.1
     - 0 router violations (top_9: 1,063)
   * - routed ECO
     - +16.4
     - +9.9
     - 113 limit drivers grown, 40 far loads buffered, 5,309 hold buffers; the route after the repairs ends with 0 violations, so no clean-up round ran
   * - final
     - +16.4
     - +9.9
     - 1 slew miss (``u_tile_06/rhs_data[85]``, 327.5 ps against 319.9 ps); area 297,221 um2

The worst slack of the broadcast paths at any tile on the final layout (``reports/final_broadcast.txt``): stall +73.3 ps, weight and taps +90.1 ps, rhs\_ +115.0 ps.

Placement is within 6.3% of the period, so the placed aim of about 5% is still missed, on the same path as in top_9.

The layout
----------

``seaspray_top_final.png`` is this run's final layout (``make route-picture-top``'s script on the final DEF).

Sign-off
--------

The machine that ran this layout's first sign-off was replaced, and that run's results were lost. The layout was rebuilt on the new machine with ``make final-top route-picture-top route-picture-tile`` from commit f12fe73 (10:36 to 11:14 on 2026-12-23, from an empty build folder, tiles included): every stage figure above came out again, the final picture is byte for byte the same, and the tile's final timing is that of run tile_4.

The sign-off command then ran on the rebuilt layout in two ``--only`` runs side by side: the deck alone, and every other check that the layout or netlist decides (``-j 3``). Both were stopped by hand at 12:38, when run top_13 had mended this layout's one slew miss, so that the machine's memory went to that layout's sign-off. Up to then (``top_10_signoff.txt``): lock, size, design, structure, equiv (6 of 6), rtl (6 of 6), placement (4 of 4) and crossings (7 of 7) passed; lvs passed all 7 of its items and failed only on its stale pending row, so the 13 shorts of top_9 are gone; the functional FF session read hold at +0.7 ps (``slope_data[12]`` into the ingress buffer, against +9.9 ps in the flow), setup met, and the one slew miss that the flow sees, ``u_tile_06/rhs_data[85]``, at 324.7 ps against 319.9 ps. The deck had judged 238 of its 1,296 windows, and no verdict was formed.
