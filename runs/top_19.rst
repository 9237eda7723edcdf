Top run 19: M8 and M9 mesh at 12.6 um, and the routed ECO with the input hold margin and a setup guard
======================================================================================================

The flow from the floorplan to the final stage, in a work tree with the tile and the synthesis of the rebuild of run top_18 (eight threads, 2026-12-23 22:58 to 2026-12-24 00:33). Against top_16 and top_18:

* the grid's M8 and M9 mesh at 12.6 um (was 25.2), the fourth figure of ``grid_pitches`` (commit 5a6b51c). Sign-off of top_16 read its worst drop (2.78% on VDD, 2.84% on VSS) at the centres of the south row of tiles; a tile's 25.5 mW climbs from its M5 pins through the M6 and M7 straps to the mesh, along up to half the mesh's pitch on M7 and on M8. No signal runs above M7, so the denser mesh costs no track;
* the routed ECO of top_18 (input hold margin 15 ps, slews mended to 290 ps), with mend buffers kept in their load's unit group (commit e07ab90) and, from the second ECO below, hold repair keeping 20 ps of setup slack in hand (commit 07bfccd).

Placement read -82.6 ps against top_16's -82.0 with only the mesh changed; a rerun of the placement at eight threads gave the same -82.6, so the flow repeats, but why the mesh above the signal layers moves placement was not studied. Figures are the flow's own, with the SRAMs' typical-only views: estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - placement
     - -82.6
     - -8.1
     - area 293,726 um2
   * - clock tree
     - -7.6
     - -2.0
     - top_16: +4.0
   * - global route, after repair
     - -31.6
     - +5.6
     - overflow 0 (top_16: -10.3 ps)
   * - detailed route
     - -22.5
     - -3.6
     - 0 router violations (top_16: -14.4 ps)
   * - routed ECO of e07ab90, final
     - -9.2
     - +9.0
     - TNS -213.2 ps; clock spread 123.3 ps before the pads, 177 pads, 91.1 ps after; 0 limit misses at 290 ps; worst mend buffer move 52.9 um. Setup missed on the slope inputs: ``slope_data[21]`` to ``u_ingress.buffer_entry[0][85]`` carried six hold buffers that this ECO's hold repair had added for the earlier input delay (132 ps at SS)
   * - routed ECO of 07bfccd, final
     - -3.4
     - +7.6
     - TNS -5.6 ps, two endpoints: ``slope_valid`` to ``u_ingress.buffer_entry[1][94]`` (-3.45) and ``slope_data[59]`` to ``buffer_entry[0][59]`` (-2.19); 4,567 hold buffers from the ECO's hold repair; 81 limit drivers grown, 19 far loads buffered, three routed limit rounds (6, 2 and 2 misses); 0 router violations; area 297,259 um2

The second ECO is the layout of this run, and the one signed off below.

Two slews stayed over the cells' limit in the flow: ``_072614_/A1`` and ``_074022_/B2`` at 341 ps, the two loads of ``load_slew41471`` (BUFx24). That buffer and its driver ``_072610_`` stand at x = 7.8 and 5.2 um, in the strip between the west edge and the slope unit's fence (which starts at 12 um), and the loads at (194, 142) um, east of the fence: the net crosses the 165 um fence with no repeater. The fence holds the slope units' registers, found by name; gates carry no unit name after synthesis, so they, and the buffers that repair puts on their nets, may not stand inside it and settle at its sides (which unit's logic ``_072610_`` is was not traced). The same shape gave top_16's two worst slews (``_073233_/A1`` and ``_074173_/B2``, 331.6 ps in sign-off). Each routed limit round grew the buffer's driver once more, so the loads never counted as stuck and got no mend buffer; and a mend buffer aimed half way would stand inside the fence. A fix has to let repeaters stand inside the slope fence, or keep the ingress's gates beside their registers; neither is made yet.

Broadcast paths on the final layout (the flow's figures): stall +99.4 ps (``u_tile_00``), weight +88.9 ps (``u_tile_00``), rhs\_ +84.8 ps (``u_tile_01``).

Its final picture is ``top_19_final.png``.

Sign-off
--------

Started 00:34 on 2026-12-24, in two --only runs side by side (``--only drc -j 5`` and every other check with ``-j 5 --record``), with the tile's whole sign-off rerun beside them (the tile's earlier run on this machine stopped its power and IR checks at the 40 minute limit of the workload while the top's flows ran beside it).

Results as of 04:00 on 2026-12-24, when the project landed with the rest run still going (excerpts in ``top_19_signoff.txt``):

* tile: whole run, SIGNOFF PASS, 27 checks, 00:32 to 02:56, with the figures of tile_5 (the record check found each within 2% of runs/signoff.csv); excerpt in ``tile_6_signoff.txt``.
* slack: every timing item passes in both modes at SS, TT and FF. Setup +6.1 ps at SS in the functional session (``slope_last`` into ``u_ingress.buffer_entry[1][94]``; the flow read -3.4 ps on that endpoint), hold +7.6 ps at FF (the flow read +7.6 ps) and +22.5 ps at SS. The check's one failing item is signoff/pending's stale slack row, now removed. The input hold margin of the ECO thus cured top_16's -1.9 ps, and sign-off read setup 9.5 ps above the flow here.
* electrical: 7 of 13 items; only ``_072614_/A1`` and ``_074022_/B2`` miss, 332.2 ps at SS (330.0 TT, 329.5 FF) against 320 ps, in both modes (the net across the slope fence above; the flow read 341 ps). Every other pin meets the limit, so the 290 ps mending aim holds sign-off's higher readings (top_16: six pins).
* drc (alone, ``-j 5``, 00:34 to 03:52, 1,296 of 6,480 windows): no rule fails but the two tool rows, M4.S.2 with 1,044 markers and M4.W.5 with 4, whose first places are those of top_16 ((143.90, 147.76) and (530.41, 354.49) um); the denser M8 and M9 mesh and its V7 and V8 arrays brought no new rule. The project's recheck (``flow/checks/drc_recheck.py``) was not run on these window files.
* passed: lock, size, structure, design, equiv, rtl, bench (41 s), coverage, mutants, gatesim, crossings, placement, lvs, parasitics, corners, exceptions, clocks (16 of 16), constrained (19 of 19), sdc (21 of 21).
* no result at landing: power, ir, routing, grid, macros, levels, goals, faults and record. Power, which ran in 1.5 hours on top_16, had not ended after 3.4 hours here beside the deck, the tile's run and CI; so the IR drop of the new mesh, the reason for this run, is not yet measured.
