Top run 20: the routed ECO of commit 6ecf345 on top_19's route
===============================================================

Top_19's sign-off left two slews at 332.2 ps, the two loads of ``load_slew41471``, which the routed limit rounds had grown three times to BUFx24 while the net crossed the slope unit's fence (186 um) with no repeater. Two changes to ``flow/seaspray_top/eco.tcl`` (commit 6ecf345):

* a load more than 150 um (``mend_wire_um``) from its driver gets a mend buffer at once, instead of a larger driver;
* a mend buffer joins the group of the fence that holds its aimed place (none if the aim lies outside every fence), in place of its load's group. In top_19, mend buffers for loads east of the slope fence, aimed 25 um into it, had stood at its west edge.

The ECO, the final stage and the GDS ran in a work tree on a copy of top_19's route (eight threads, 2026-12-24 04:33 to 04:56); everything up to the route is top_19's. Figures are the flow's own, with the SRAMs' typical-only views: estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - routed ECO and final
     - -3.1
     - +8.0
     - TNS -4.6 ps, two endpoints, the same slope input paths as top_19 (``slope_valid`` to ``u_ingress.buffer_entry[1][94]`` -3.15, ``buffer_entry[0][59]`` -1.46); 0 limit misses at the 290 ps aim; 24 limit drivers grown (top_19: 81) and 38 loads buffered (19), worst mend buffer move 53.2 um; one routed limit round (3 misses; top_19: three rounds, 6, 2 and 2); clock spread 123.3 ps before the pads, 177 pads, 91.1 ps after (the ECO's estimate); 0 router violations; area 297,261 um2

In the first limit rounds the far loads east of the slope fence got their buffers inside it: ``load_slew42038/A`` at (94.4, 140.3), ``_074140_/B2`` and ``_073168_/B2`` at (103, 137), each within 30 um of its aim. After the route, ``load_slew42071/A`` (189 um from its driver) and ``load_slew42102/A`` (180 um) were buffered at once. The net of top_19's two misses, ``net41471``, was not among the misses this time: its driver stays a BUFx6f at x = 8.2 um and the flow read its loads under 290 ps, with no repeater on the net.

Broadcast paths on the final layout (the flow's figures): stall +97.6 ps, weight +89.8 ps (both ``u_tile_00``), rhs\_ +92.5 ps (``u_tile_07``), bank wrappers +78.0 ps (``u_bank_01``).

Its final picture is ``top_20_final.png``.

Placement trial: gates with their registers' fence
--------------------------------------------------

The slope reader's read multiplexer (AO32 gates between ``u_slope_N.reader_rdata`` and ``u_reader.beat_data``) stands in the 12 um strip between the die's west edge and the slope fence, since gates carry no unit name and placement keeps them out of every fence. A trial in a work tree (floorplan, grid and placement at four threads, 05:05 to 05:08) let each gate join a group when every grouped cell on its nets of at most 8 pins was of that group, in up to six rounds, for the slope group only. 10,321 gates joined. The fence, 61,322 um2 free beside its macros, held 2.0% of cells before and 3.6% after. Placement then read -368.6 ps (top_19: -82.6 ps): the gates spread over the 439 um tall fence, and the read multiplexer's selects (``u_reader.data_rotate[0]`` to ``beat_data[188]``, -335.8 ps) and ``slope_last`` into ``u_ingress.slope_ready`` (-368.6 ps) crossed it on long buffer chains. The multiplexer is more compact in the strip than spread through the fence, so the trial was not kept. Its change to the flow is kept as a patch, ``top_20_gate_join.diff`` (``git apply`` on commit 6ecf345, then the floorplan, grid and placement stages).

Placement trial: the divider's magnitudes without a carry chain
----------------------------------------------------------------

Top_19's placed setup miss (-82.6 ps) is ``u_step.u_reduce.sum[0]`` into ``u_step.u_divider.denominator_magnitude[62]``: synthesis built ``-operand`` as a chain of 22 AND gates for the carry. A trial in a work tree wrote each magnitude as the operand with every bit above its lowest set bit inverted, that test being a prefix OR in six levels (a function in ``rtl/seaspray_divider.sv``; equal to the old expression for every 64-bit input, the most negative one included, by construction, not yet by proof). Synthesis, floorplan, grid and placement ran at four threads (05:29 to 05:32). Synthesis gave 48,564 cells (top_19: 48,965), and its latest path moved to the reduction's adder (6 ps to spare by its estimate). The divider left the placed report's worst paths, but placement read -119.9 ps: the slope reader's select ``u_reader.data_half`` into ``beat_data[205]``, through its fan-out buffers and the one-cycle rotation of 512 bits (AO32 stages), ten endpoints under -58 ps. On top_19 the same rotation placed at -74.0 ps. The placement of that multiplexer, and so the placed figure, moves by tens of ps with any change of the netlist; the rotation in one cycle from the wrappers' registers, not the divider, decides whether placement comes within 5% of the period. The change is not in the RTL, which stays frozen; it is kept as a patch, ``top_20_divider_trial.diff`` (``git apply`` on commit 6ecf345).

Placement trial: no slope fence
-------------------------------

Since the slope fence keeps the gates out (the read multiplexer above), a third trial (06:50 to 06:52, four threads, top_19's synthesis) placed the top with no slope region: the slope units' registers free, everything else as top_19. Placement read -183.1 ps (TNS -9,020 ps), with the misses spread over the divider (``denominator_magnitude[2]``, -183.1), the hub's reset (``u_reset.rst_hub_n``, -159.6), the reader's stall copy (``u_reader.slope_stall``, -144.9) and the bridge's read data in several bank wrappers (down to -137.2). The fence stays. Patch: ``top_20_slope_fence_trial.diff``.

Sign-off
--------

One whole run, ``signoff run signoff/seaspray_top.toml -j 8 --record``, from 05:02 on 2026-12-24 in the work tree at commit 6ecf345, with the flat timing and, for a while, CI beside it. The command ran its timing sessions one at a time (each about 27 GB). Results as of 10:18; the run was stopped at landing (10:25), before its last checks ended (excerpt in ``top_20_signoff.txt``):

* slack: 36 of 36 items pass in both modes at SS, TT and FF. Setup +6.8 ps at SS (``slope_last`` into ``u_ingress.buffer_entry[1][94]``; the flow read -3.15 ps there), hold +7.5 ps at FF (``u_ingress.buffer_entry[1][166]`` into ``[1][85]``) and +22.5 ps at SS.
* electrical: every slew and capacitance item passes; the worst slew is 305.4 ps at SS (``broadcast_rhs_data_16_bus_south_2/A``) and 306.0 ps at FF (``broadcast_stall_leaf_00_1/A``) against 320 ps. The check fails only on the pending row of top_19's two slews, which now has nothing under it; the row is removed.
* ir: 2.13% on VDD and on VSS, both at ``u_tile_13`` (642.2, 69.7 um), against 2% (top_16: 2.78% and 2.84%). The south row of tiles reads 2.11 to 2.13%, the north row 1.84 to 1.87% and the two inner rows 1.44 to 1.49% (from ``ir/VDD.voltage.csv``); the SRAMs are at 0.55% or less. The denser mesh took a quarter off the drop, and only the two edge rows of tiles miss. Why the edge rows drop more than the inner ones under an M9 mesh fed everywhere was not traced.
* power: passes; each tile counts with its own run's 25.51 mW.
* drc (1,296 of 6,480 windows): only the tool rows, M4.S.2 with 1,044 markers and M4.W.5 with 4, at the same first places as top_19 and top_16; the recheck script was not run on these windows.
* passed as well: lock, size, structure, design, equiv, rtl, bench (55 s, with other runs beside it), coverage, gatesim, placement, mutants, parasitics, corners, crossings, grid, exceptions, constrained, clocks, sdc, lvs, macros.
* no result at landing: routing, levels, goals, faults and record. The routing check's re-checks of its window 17 were at their 18th pass at 10:02 (8 to 54 raw markers each, mostly end-of-line spacing on M4 and M5, which the command sorts from its window edges), so no judged figure exists.
