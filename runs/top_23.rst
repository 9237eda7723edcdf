Top run 23: repair buffers keep the fence where they stand, and the route closes
================================================================================

Top_22 (the flow of commit f8aac7f, the first routed layout of the repaired fabric reset) ended with 77 router violations after the routed ECO. This run finds their cause, changes the rule that places repair buffers, and lays the top out again from the floorplan with the same RTL, tile and constraints.

The cause
---------

Of top_22's 77 violations, 64 lay at x = 12.6 to 13.2 um between y = 118 and 151 um, over the first M5 strap pair of the grid (VSS at x = 12.80 um, VDD at 12.99 um) and its stacked vias, which stand at every rail. The slope fence begins at x = 12 um, so these lie at its west edge. The layout tool's finishing command, run on top_22's routed ECO database in a scratch session, cleared none of them (79 markers left after 29 s, tools/logs/top_23_route.txt) and named the places "more nets than tracks" and "pins or wires hemmed in by obstructions or supply wires".

Cell area in 6 x 6 um windows of top_22's ECO database (a script in a scratch folder, reading eco.def) showed the 12 um margin between the die's west edge and the slope fence at 75 to 90% from y = 100 to 136 um. The neighbouring windows inside the fence held 36 to 57%. The margin held 100 and more hold buffers a window. They were already there after the route stage, so repair before the route had put them there.

The top has 27,800 hold buffers, mostly short chains ahead of the slope reader's registers (for example three buffers at x = 8.9 to 9.6 um driving ``u_slope_2.reader_rdata[137]`` at x = 60.5 um). Repair puts a new buffer into its driver's group. The flow then took every repair buffer out of the unit groups before each legalization, because in run top_7 the placer had pulled such buffers into their driver's region, away from the way between units. A buffer in no group may not stand inside a fence, so the legalizer pushed the chains that repair had put by their loads, in the slot between the slope macros, out of the slope fence. They went to its nearest edge, the west margin, 40 um and more from their loads. The 10 violations at x = 176 to 178 um (top_22's "x = 180 um") had the same cause. The margin east of the slope fence held 83% with 52 hold buffers in one window.

The change (commit 1dc4bea)
---------------------------

Before each legalization (placement, clock tree, global route and the routed ECO), every repair buffer joins the group of the fence that holds the centre of the place where it stands, or no group if it stands outside every fence (``free_repair_buffers`` in ``flow/seaspray_top/setup.tcl``). A buffer that repair put inside a fence stays inside it, by its place. A buffer put between units stays outside, as the rule of run top_7 wanted. The ECO's mend buffers already followed this rule for their aimed places.

At placement the rule moved 8,328 buffers between groups. At the clock tree, global route and routed ECO it moved none, because repair's own choice of the driver's group already matched the fence at each new buffer's place.

The layout
----------

The whole top ran from the floorplan at eight threads on 2026-12-25, from 11:00 to 12:00, with the tile's whole sign-off run beside it at four jobs. The files were those of commit 1dc4bea. The tile's build is unchanged: its final GDS and views are byte for byte those of top_22's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other (top_22 in brackets)
   * - placement
     - +18.4
     - +0.8
     - TNS 0 (-112.9 ps, TNS -500.5 ps); area 293,586 um2, the same
   * - clock tree
     - -28.7
     - +0.7
     - TNS -817.3 ps (-21.4 ps)
   * - global route, after repair
     - -62.6
     - +8.7
     - overflow 0 (-59.5 ps, overflow 0)
   * - detailed route
     - -44.2
     - +5.2
     - 0 router violations in 682 s (117 in 1,308 s), no wiring fault, no antenna violation
   * - routed ECO and final
     - +5.3
     - +10.0
     - 0 router violations (77); clock spread 91.3 ps after 90 pads (90.1 ps); area 297,048 um2; ECO 2,144 s (3,565 s)

Windows of the global route's database, in the same 6 x 6 um grid: the west margin holds 50 to 61% from y = 100 to 136 um (was 75 to 90%), and the hold buffers now stand inside the fence, 5 to 32 a window. East of the fence the margin holds 36 to 57% (was 47 to 83%).

The detailed route went 75,911, 6,107, 131, 1, 1, 1 and 0 violations. The routed ECO's route after its repairs went 1,942 and then 0. Its three routed limit rounds each ended at 0, so no clean-up round ran.

The ECO's extracted check, with its own slew aim of 290 ps and the test ports free, leaves one pin: ``scan_out[8]`` at 418.1 ps. That is a port, which the ECO does not mend. The same pin read 420.4 ps in top_22. The final report at the SDC's own limits lists no violation.

The port-buffer stage (commit 6fae219)
--------------------------------------

Sign-off's slack and electrical run on this layout (``top_23_signoff.txt``) passed all 36 items of slack. Electrical failed one item: ``port_buffers``, on ``scan_out[8]`` and ``slope_valid``, which "meet logic with no buffer or pad between".

- ``scan_out[8]`` is driven by the QN of its chain's last flop, ``u_reader.rhs_data[199]``. That QN also feeds the source inverter of an ``rhs_`` tree, so the chain stitching hung the port on a functional net.
- ``slope_valid`` has its port buffer ``input142``. The placement's timing repair then moved the AND gate ``_081001_`` of the ingress back onto the port's net, beside that buffer. It was already so in top_22 and in an earlier layout of the same RTL.

The new stage ``make ports-top`` runs between the routed ECO and the final database (``flow/seaspray_top/ports.tcl``). It finds every data port where an input's net has a load other than a buffer, or an output's driving cell is not a buffer. The clock ports and the test-mode ports are left out. Each input's logic loads go behind a BUFx2 at the first of them. Each output goes behind a BUFx12f beside its driving cell, which keeps its other loads. Only the new buffers move in the legalization, and the router then joins the changed nets. The stage stops with an error if a port is still unbuffered afterwards.

Its first version also took an output net's logic loads for faults. It listed seven ``est_data`` ports that sign-off does not flag, whose buffered nets also feed logic inside the die. The committed rule judges an output by its driving cell alone.

On top_23's ECO database the stage found exactly the two ports of sign-off's report and mended them (``port_mend124053`` at (474.6, 303.8) um, ``port_mend124054`` at (5.7, 270.8) um). The route stayed at 0 router violations and no wiring fault. Setup stayed at +5.3 ps and hold at +10.0 ps, and the stage took 333 s. The final database, GDS, views and picture were then made again from it (commit 4055620).

The placement's repair should not hang logic on a port's net in the first place, for example by putting the input ports' nets under dont_touch after the port buffers go in. That changes the placement, and it was left for a later layout run.

Setup on the final layout is limited by the ``clk`` to ``hclk`` response word of the status channel (``u_control.u_channel.response[160]`` into ``u_ahb.u_channel.response[160]``), under its maximum-delay bound.

Hand-off views
--------------

``make views-top handoff-top`` wrote the five views again from this layout (commit 459b241) and once more after the port-buffer stage (commit 4055620). The LEF abstract is unchanged from top_22's. The SDC's port budgets and the three timing models follow the new clock arrivals.

Sign-off, in parts
------------------

The logs are in ``top_23_signoff.txt``. The tile's whole run on this machine (``tile_9_signoff.txt``, 10:26 to 13:39) gave SIGNOFF PASS with 27 checks on the tile GDS and RTL that top_23 uses.

On the layout before the port-buffer stage:

- Slack passed all 36 items, with setup +7.0 ps at SS and hold +8.7 ps at FF.
- Electrical passed 12 of 13 items and failed ``port_buffers``.
- Lock, rebuilt, size, structure, design, bench, rtl and placement passed.
- Levels passed, on the tile's run above, and goals passed 4 of 4.

On the final layout:

- Lock, rebuilt, size, structure, design, bench, rtl and crossings (7 of 7) passed.
- Slack passed all 36 items again, with the same setup and hold, and electrical passed all 13 items, port buffers included. The port-buffer stage mended what it was written for.
- The run that also held the layout checks (lvs, grid, macros, parasitics, corners, clocks, sdc, constrained, exceptions, antenna, placement, levels, goals) had its own process ended by the out-of-memory killer at about 16:16, beside the slack run. None of those items is judged on the final layout.

Stopped or not run:

- The deck's run on the layout before the stage was stopped after 334 of its 1,296 windows. It would have ended after landing, on a GDS that the stage then replaced.
- The power and drop run on the final layout was stopped after nine minutes, when swap use passed 20 GB.
- Routing, equiv and gatesim did not run on top_23.
