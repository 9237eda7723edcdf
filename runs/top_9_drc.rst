Top run 9: the deck alone, and where its markers come from
==========================================================

The sign-off command's deck was run alone on top_9's final layout (``signoff run signoff/seaspray_top.toml --only drc -j 6``, from a work tree at commit 98345bc with top_9's ``final.def`` and ``final.gds``, started 08:17 on 2026-12-23). It cut the GDS into 1,296 windows of 10 um and ran the flow's KLayout deck on them, six at a time, at about 40 s a window. It was stopped by hand at 08:55 after 228 windows, since the layout it judged had been replaced by the next run's (0 router violations where top_9 had 105), so it has no verdict. What the 228 reports hold is below; the command's own list of rules that stock blocks break (``signoff help decks``, ASAP7) decides which count.

Markers in the 228 window reports
---------------------------------

Read from ``window*.lyrdb`` by category. The rules that are not stock are the ones that would fail the check.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Windows
     - Stock
   * - V5.M6.AUX.2, M4.S.5, V4.M5.AUX.2, V7.M8.AUX.2, M5.S.5, M1.S.2, LIG.S.4-5, V2.M3.AUX.2, V6.M7.AUX.2, GATE.S.1, M4.S.3, M4.S.4, LIG.LISD.S.7, V0.S.1
     - 228,680 together
     - up to 224
     - yes
   * - V0.AUX.1-2
     - 516
     - 6
     - no
   * - GCUT.AUX.1
     - 487
     - 107
     - no
   * - M4.W.5
     - 266
     - 66
     - no
   * - M5.W.5
     - 78
     - 26
     - no
   * - M2.A.1
     - 50
     - 32
     - no
   * - V1.M2.EN.2
     - 25
     - 16
     - no
   * - M3.A.1
     - 10
     - 9
     - no
   * - M6.W.5
     - 8
     - 4
     - no
   * - M7.W.5
     - 6
     - 3
     - no
   * - M4.S.2
     - 4
     - 2
     - no
   * - M3.W.1
     - 2
     - 2
     - no

The markers that are not stock cluster where cells stand densest: the channel east of the first tile column (x about 180 um), the west slope slot (x under 20 um) and the hub.

The windows lack shapes that the layout has
-------------------------------------------

The first marker looked at, GCUT.AUX.1 at (178.902, 130.253) in window 0, lies on the gate cut at the end of ``hold114784`` (``BUFx4_ASAP7_75t_L``, flipped). In ``final.gds`` that cut crosses the cell's last gate (x 178.919 to 178.939 um); in the window file the command wrote, the cut is there and the gate is not. No cell of the kit's three libraries has a gate cut that misses its own gates (checked over every cell of the L, SL and R GDS files).

The same geometry tests were then applied, by a first version of ``flow/checks/drc_recheck.py`` (the same tests; a 10 nm probe), to the merged shapes within 0.5 um of each marker, once in the window file the marker came from and once in ``final.gds``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers tested
     - Found in the window file
     - Found in final.gds
   * - GCUT.AUX.1
     - 15 (40 in final.gds)
     - 15
     - 0 of 40
   * - M4.W.5
     - 15 (40)
     - 15
     - 0 of 40
   * - M2.A.1
     - 15 (40)
     - 15
     - 0 of 40
   * - M3.A.1
     - 10
     - 10
     - 0
   * - M5.W.5
     - 15 (40)
     - 15
     - 0 of 40
   * - M6.W.5
     - 8
     - 8
     - 0
   * - M7.W.5
     - 4
     - 4
     - 0

So every marker of these seven rules that was tested comes from the window files, not from the layout. V0.AUX.1-2, V1.M2.EN.2, M4.S.2 and M3.W.1 were not tested: the script has no test for them. The check was not run on the 1,068 windows the deck did not reach, and no deck was run on ``final.gds`` itself.

The committed script is seen to fail on a bad input: given window 0's and window 1's own files as the design, it finds all 5 GCUT.AUX.1 markers and all 6 M4.W.5 markers there, and exits 1.
