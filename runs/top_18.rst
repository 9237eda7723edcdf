Top run 18: the routed ECO of commit 5a6b51c on top_16's route
===============================================================

A new machine rebuilt the tile and the top from the committed files (``make final-top``, eight threads, 22:25 to 23:26 on 2026-12-23). Up to the detailed route the top repeated top_16 exactly (placement -82.0 ps, route -14.4 ps, the same figures as runs/top_16.rst). The routed ECO and the final stage then ran with the changes of commit 5a6b51c to ``flow/seaspray_top/eco.tcl``, made for the misses of top_16's sign-off:

* hold: while the ECO judges and repairs hold, the inputs' least delay is taken 15 ps earlier (``eco_input_hold_margin``), since sign-off read slope_data[57] into the ingress buffer at -1.9 ps where the flow read +9.3 ps;
* slews: mended to 290 ps (was 310), 9% under the cells' 320 ps, since sign-off read six nets up to 7% above the flow.

This layout is a trial of those two changes; its grid is still top_16's (M8 and M9 at 25.2 um). Figures are the flow's own, with the SRAMs' typical-only views: estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - routed ECO and final
     - +14.2
     - +7.1
     - clock spread 121.1 ps before the pads, 285 pads, 92.5 ps after (the ECO's estimate); 75 limit drivers grown, 21 far loads buffered, three routed limit rounds (13, 5 and 3 misses); 0 router violations; area 297,045 um2

Three pins stayed over the 290 ps aim in the flow, one of them far over the cells' limit: ``slew_mend111734/A`` at 441 ps (433 ps in sign-off's FF session). Its net, from ``load_slew42067`` (BUFx24 at the west edge, 8 um from it), had had two far loads at about 300 ps; each routed limit round gave them a mend buffer aimed half way along, at about (94, 131) um, inside the slope unit's fence, and legalization put the buffers outside it, up to 450 um away (one at (534, 281) um). The fix, in commit e07ab90: a mend buffer joins its load's unit group, and the ECO logs each buffer's move from its aim.

Sign-off of this layout (``signoff run signoff/seaspray_top.toml --only slack,electrical -j 3``) was stopped after 75 minutes, once the FF session of the functional mode had finished, to free the machine for run top_19's sign-off. That session read hold met at FF: +1.5 ps worst, ``u_step.ev_step_saturated`` into ``u_control.frame_count[26]``'s scan input, with no input port path among the worst (top_16: -1.9 ps on slope_data[57]). Its slew report named one pin over the limit, ``slew_mend111734/A`` at 432.9 ps. The SS, TT and shift sessions did not finish, so setup and the other slews of this layout were not measured by sign-off.

Its final picture is ``top_18_final.png``.
