Top run 22: the fabric reset's repair laid out, and the broadcast drops given M5
==================================================================================

The AHB-Lite slave's repair of commit eeaf76b (status reads wait for the first answer after ``hresetn``, and the raw port reaches only its synchronizer) changes 25 cells of the top's synthesis (48,953 against 48,928), but it moves every cell of the timing-driven placement. Laid out with the flow of commit 546681c, the new netlist placed at -285.9 ps (top_22a, a first version of the repair that was not committed, since it sent a crossing first transfer twice) and -154.8 ps (top_22b, the repair as committed), against -82.6 ps for the frozen RTL, and in both cases the detailed route did not close.

The repair and its checks
-------------------------

The testbench's recovery run now ends with 22 fabric resets of 16 hclk cycles on an idle block holding a completed frame and START_DISCARDED, each followed at once by a read of one status register that must return the value read before the reset. Every fabric reset also holds its first transfer to 12 wait states. The sign-off bench (``--only bench``) on each version of the slave:

.. list-table::
   :header-rows: 1

   * - Slave
     - Bench
     - Lines of the log
   * - commit c7a91bb
     - recovery fails, 30 failures
     - ``EVENTS read 0 cycles after hresetn: 00000000, expected 00000008`` (the same up to 10 cycles after the release), ``STATUS ... 00000000, expected 00000010``, ``FRAME_COUNT ... 00000000, expected 00000001``
   * - first version of the repair (not committed), which held every first transfer and so sent a crossing one twice
     - traffic fails
     - ``fabric reset during a bank read: first transfer after the reset took 20 wait states``
   * - commit eeaf76b
     - 8 of 8 pass (69 s for the four runs)
     - ``wait states of the first status read after hresetn: 12`` for an address phase on the first edge with hresetn high, 12 - d for d cycles later

The crossing check, with the entry for ``hresetn`` of scheme reset, failed on the netlist of commit c7a91bb with 194 unlisted crossings from the raw port (48 command bits, 135 bits of the weight port, the transfer state, the grant and others) and passes on that of eeaf76b (``top_22_crossings.txt``). The four-state reset check passes on the RTL and on top_22b's placed netlist, and the scan shift passes through all 16 chains of that netlist (231,325 flops, the longest 20,289).

The route that did not close
----------------------------

Both layouts of the new netlist went through global route with no overflow, and the congestion read the same as the frozen RTL's (1.7% of the die above 100%, the tightest gcell at (175.6, 132.2) um at 126%). The detailed router then went the same way on both in its first two starts, and rested after the second (top_22b below).

After the first routing left 225,335 violations, the second start went 148,769, 526,104 and 165,017, and the router then stopped and would route no further without a change of the layout, its rules, effort or seed (log excerpt in tools/logs/top_22_route.txt).

The frozen RTL, laid out again on this machine from the files of commit c7a91bb in a work tree (2026-12-25, 04:46 to 05:53, beside the other runs), reproduced top_21 exactly (placement -82.6 ps, clock tree -7.6 ps, route -20.2 ps and -515.0 ps TNS with 0 violations in 1,434 s, final -4.4 ps, +8.5 ps, 297,240 um2). Its second start went 143,604, 464,432, 250,375, 148,037, 104,065 and on to 0. We read this as the flow having been at the router's edge all along, so that a placement which differs by chance can push it over.

The violations left are 55,117 shorts on M7 and 14,433 on M6, 19,838 cut spacings on V6 and end-of-line rules on M2 to M7, nearly all between nets of the planned trees that the flow holds to M6 and M7 (``tap_control``, ``tap_weight`` and the ``rhs_data`` drops). The worst places, 763 and 321 markers at (708.6, 571.6) and (708.4, 564.3) um, are "more nets than tracks" where 208 ``rhs_data`` drops of one column descend to a tile's pins, which are all on M4. These trials on top_22b's global route (top_22a's for high effort) changed nothing or nearly nothing (each a route stage in a scratch folder, eight threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - high effort
     - the same counts as without it, 168,221
   * - another seed of the router's choices
     - 164,214
   * - a time limit of 3,000 s
     - 165,017
   * - wires allowed between tracks
     - 165,017
   * - the route stage without its own layer hold
     - 165,017 (the layers stay in the database from global route)
   * - a second call with another seed on the rested wires
     - 107,089, 550,651, 58,974, 61,603, then rests again

A functional ECO of the routed top_21 with the new netlist was also tried, with the layout tool's command that has a routed design take on a new netlist: its solver found that only 20 inputs of registers, blocks and ports change, but it took the scan flops of the synthesized netlist for new kinds (14,907 flops) and stopped on a planned tree's dont_touch inverter, so it would have needed the scan chains carried into the netlist first. It was not pursued.

The fix: M5 for the trees
-------------------------

The trees' drops must reach the tiles' M4 pins from M6 and M7 through M5, which the power grid crosses every 5.4 um, and with the trees held to M6 and M7 that descent is where the router ran out of tracks. The trees now route on M5 to M7 (``broadcast_layers`` in ``flow/seaspray_top/setup.tcl``). Over the tiles, whose obstructions reach M5, they still have M6 and M7 only.

The layout of commit f8aac7f
----------------------------

The whole top ran from the floorplan at eight threads (2026-12-25, 06:06 to 07:40, in a work tree whose files are those of commit f8aac7f; the tile's build is this session's, unchanged). The route stage ended at 117 violations after 20 minutes ("the count no longer falls ... a further call goes on from these wires"), and the routed ECO's routes, its clean-up round (87 to 130) and its three limit rounds (18, 2 and 4 misses) left 77.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - placement
     - -112.9
     - +1.9
     - ``u_reader.data_half`` into ``beat_data[144]`` (top_21: -82.6 on the divider)
   * - clock tree
     - -21.4
     - -13.8
     - TNS -71.4 ps
   * - global route, after repair
     - -59.5
     - +7.7
     - overflow 0, TNS -623.9 ps
   * - detailed route
     - -53.5
     - +1.8
     - 117 router violations, TNS -1,109.6 ps
   * - routed ECO and final
     - +9.2
     - +9.9
     - 77 router violations, 2 limit misses, clock spread 90.1 ps with 87 pads, area 296,829 um2

The 77 violations lie in two places: 64 in the strip between the die's west edge and the slope fence (x 10 to 30 um, y 110 to 160 um), where the slope reader's read multiplexer stands, and 10 east of the slope fence at x = 180 um, the tightest place of every global route of the top (126 to 131%). They are shorts and end-of-line spacings on M2, M4 and M6, a third of them against VSS or VDD rails. No stage was added to clear them in this run.

Hand-off views
--------------

``make views-top handoff-top`` wrote the five views from this final layout in three sessions of about 20 s (views/): the LEF abstract (541 kB), the slow, typical and fast timing models (764 to 775 kB) and the functional SDC as read (1.0 MB). On the rebuilt top_21 layout the same target gave identical files in a second slow session.

Sign-off, in parts
------------------

The runs went side by side from 07:43 (``top_22_signoff.txt``), with CI beside them later. Passed: lock, rebuilt (5 of 5 views, again on the committed ones), size, structure, design, rtl (the final netlist against the repaired RTL, 6 of 6), bench and power (4 of 4, each tile at 25.51 mW). The slack run's functional sessions report setup +17.6 ps at SS (``slope_data[0]`` into ``u_ingress.buffer_entry[1][0]``) and hold +9.4 ps at FF, and no path misses in them, but the run had not judged its items at landing, since the shift mode's sessions were still running. The drop analysis was still running after power. With four runs and CI on 47 GB, swap use reached 35 GB: the deck's run was stopped at 08:16 before it had judged a window, and the run of the layout checks (lvs, grid, macros, crossings, parasitics, corners, clocks, sdc, constrained, exceptions, placement, antenna) at 08:40 after the items above. Not run on top_22: drc, lvs, grid, macros, routing, crossings (which passed on top_22b's netlist of the same RTL), parasitics, corners, clocks, sdc, constrained, exceptions, placement, antenna, equiv, gatesim, coverage and mutants (the last two pass in CI on this RTL), levels, goals and faults. Levels would fail, since the tile's whole run on this machine failed on coverage alone (``tile_8_signoff.txt``).
