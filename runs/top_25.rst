Top run 25: hold repaired on the parasitics that sign-off extracts
=================================================================

Top_24 failed sign-off's hold check by 2.83 ps at FF, in both modes, on one scan hop: ``u_bank_00.bank_addr[7]`` (QN) to the SI pin of ``u_slope_2.hold_data[8]`` (runs/top_24.rst). The flow's own timing read +11.2 ps there. Top_25 is top_24's layout with one more stage after the port buffers, which reads the routed layout with the parasitics that sign-off's extraction gives it and pads the endpoints that fall under a small margin there. Nothing before the port stage changed, and the RTL is that of commit 24900fd.

Why the flow read the hop 14 ps better
--------------------------------------

Runs in scratch sessions of the layout tool on top_24's final layout, each timing the hop at the fast corner alone with the functional SDC (tools/logs/top_24_extraction.txt):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``clock_trunk_3`` stage, launch side (ps)
     - Slack (ps)
   * - the layout tool's extraction for timing, with the cut layers given sign-off's via resistances
     - 34.3
     - +11.2
   * - the same with ``-max_res 1000000``
     - 34.3
     - +12.2
   * - the layout tool's full extraction of the DEF read into a new database, through a SPEF
     - 34.3
     - +11.2
   * - the SPEF that sign-off's run wrote for FF (OpenROAD's extraction), read by the layout tool
     - 42.1
     - -2.8

So the timer is not the cause: the layout tool's timer on sign-off's SPEF gives sign-off's figure. The cause is the extraction. On the net from ``clock_trunk_3`` to ``clock_branch`` both extractions give the same resistance (1,617 and 1,624 ohm) and nearly the same capacitance (16.4 and 17.8 fF). The layout tool splits the long wire into 34 resistors of about 47 ohm with its capacitance spread along them. OpenROAD keeps the straight wire as one resistor of 1,421.5 ohm, with 4.2 fF to ground and about 9.1 fF of couplings at its far node. That places more of the load behind the resistance, and each long clock stage is slower at sign-off. The record of top_24 put the difference in the wires' resistance; the comparison above shows that it lies in how the extraction distributes the capacitance. Via resistance is not the cause: the flow's SPEF already carries 17.2 ohm at the cell pins, and setting the cut layers' resistance changed nothing.

The hold stage
--------------

``make final-top`` now runs two steps between the port stage and the final one (commit fa5e2f9):

- ``flow/seaspray_top/extract.tcl``, in OpenROAD: the port stage's DEF in a new database, the cut layers given the via resistances that sign-off's extraction sets, full extraction with the kit's rules, one SPEF. OpenROAD reads DEF and not the layout tool's database. It took 265 s and 6.1 GB, and extracted 144,892 nets, 1,695,010 resistors and 2,859,709 couplings, the counts of sign-off's own extraction of top_24.
- ``flow/seaspray_top/hold.tcl``, in the layout tool: the port stage's database with that SPEF at every corner, hold repair of the endpoints under 5 ps with 20 ps of setup kept in hand, and only the nets that it touched routed again. It also reads the router's wiring check, whose faults are not router violations, and routes the nets that it lists again.

With these parasitics the stage read hold at -2.77 ps on the hop (sign-off: -2.83), and two endpoints under the 5 ps margin: the hop, and ``slope_data[60]`` into ``u_ingress.buffer_entry[1][252]`` at +3.98 ps (sign-off: +6.4 ps). Setup read +9.33 ps at SS.

The first try of the stage let the repair keep slack in hand at every endpoint, as is its default: it put 850 buffers and resized 219 cells in 2,075 nets for those two endpoints. It was stopped before its route, and the stage now pads only the endpoints that miss the margin (``-hold_missed_only``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair
     - 3 hold buffers, no cell resized; worst hold +8.30 ps at FF with the new nets estimated (``u_slope_2.hold_data[21]``), setup +9.33 ps at SS
   * - wiring faults
     - the loop on ``rhs_data_156_bus_south_2`` (M1 at (538.353, 105.921) um) read from the wiring check; the net lost its wires and was routed again
   * - detailed route of the touched nets
     - 0 violations, 317 s
   * - after the stage
     - 0 router violations, 0 wiring faults; the stage's ``cells_added`` line reads -5, since it counts the fillers too, which were taken out and placed again around the three buffers
   * - stage
     - 474 s, 11.4 GB peak
   * - final (the flow's own extraction)
     - setup +7.4 ps, hold +9.5 ps, area 297,950 um2; GDS 218 s

The hand-off views were built again from this layout (commit 4915a1d), and the routed picture (``seaspray_top_final.png``).

Sign-off
--------

The sign-off command ran on this layout in parts, from 02:58 on 2026-12-26, each part in its own folder (``top_25_signoff.txt``):

- ``--only lock,design,bench,rtl,size,structure,rebuilt,placement,levels,goals,faults,frozen,coverage,mutants,equiv,gatesim -j 2`` (03:01 to 04:08): 14 passed, none failed. Bench 8 of 8 (64 s for the four runs), coverage 3 of 3, mutants 3 of 3 with the same five survivors (1, 13, 23, 28, 99), equiv 6 of 6, rtl 6 of 6, gatesim 8 of 8, rebuilt 5 of 5, placement 4 of 4, levels (the tile's PASS of tile_10, whose GDS and RTL are unchanged) and goals 4 of 4. Frozen and faults are not applicable.
- ``--only crossings -j 1`` (04:14 to 04:28): 7 of 7.
- ``--only slack,electrical,corners,parasitics,clocks,sdc,constrained,exceptions -j 2`` (02:58 to 05:26): electrical 13 of 13, parasitics 3 of 3, corners 11 of 11. Slack passed every timing item, in both modes at SS, TT and FF: hold +8.3 ps at FF (the scan hop ``u_bank_00.hold_data[79]`` to ``u_slope_2.hold_data[21]``, which the hold stage read at +8.30 ps) and setup +8.8 ps at SS (``est_ready`` into ``u_estimate.est_data[66]``). Its one failed item is the pending row of top_24's hold miss, which nothing fails under any more, so the row was removed.

  Clocks 16 of 16, sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3 passed in the same run. It timed 67,589 endpoints, 15,911 of them under the 13 exceptions.

- ``--only lvs,grid,macros,antenna,routing -j 2`` (from 05:05): lvs passed 7 of 7 (the GDS's metal and vias traced to every pin; the SRAMs and the tile traced to their pins), grid 7 of 7; antenna is not applicable, since the kit has no antenna rules. The routing check runs OpenROAD's router checker in vertical strips of about 40 um across the die, and had checked 6 of about 23 strips by 07:30; it and macros had no verdict at landing. Its strip reports so far hold 113 raw markers, where the layout tool's router check reads none: 57 Lef58EolKeepOut, 25 Min Width (most of them 24 x 17 nm pieces on M5), 14 Metal Spacing, 9 Corner Spacing and 8 Lef58SpacingEndOfLine, on M1 to M6. The command leaves out the markers at its strips' edges, which the checker gives falsely, and which of these it counts was not known at landing. They were read here and not traced.
- ``--only drc -j 6`` (from 03:38): the command cut 1,296 of the die's 6,480 windows of 10 um (03:38 to 04:32) and judged them at about 5 to 7 a minute, ending at 07:56: OPEN, 3 of 5 items pass, and only the two tool rows fail. M4.S.2 has 1,116 markers, first at (45.19, 145.02) um (1,044 on top_21), and M4.W.5 has 4 at (530.39, 354.35) um, the place of top_21's. 760,332 markers lie in the 15 rules that stock blocks break too, which the command does not judge. The project's recheck script was not run on these window files, so the tool rows rest on top_16's recheck.
- IR drop (``power,ir``) was not run on top_25: the parts above took the machine's memory (swap up to 32 GB). Top_25's grid is top_21's, on which the drop read 2.58% against 2%.

Memory and time
---------------

The parts ran side by side on 47 GB with 40 GB of swap: the timing sessions took up to 26 GB each, the deck's window cutting up to 26 GB, and the layout checks' own process 28 GB. The memory guard of the deck's run was raised from 36 to 38 GB of swap at 06:01, when swap stood at 31 GB.

The hold stage and the rows
---------------------------

runs.csv gains two rows. The hold stage's row gives setup and hold on sign-off's parasitics after its repair, with the new nets estimated, and the final row the flow's own figures.
