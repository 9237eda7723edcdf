Top run 7: routing, routed ECO, final database and GDS
=====================================================

This run takes the top from its clock tree through global route, detailed route and a routed ECO to a final database, parasitics and GDS. The stages follow the tile's (``make groute-top route-top eco-top final-top``, then ``make route-picture-top``), with signals on M2 to M7 and the planned trees kept on M6 and M7 through the router's hook in every routing session. All of it ran with ``LAYOUT_THREADS=6``. The top does not close here: the detailed route leaves 2,329 violations.

Two fixes came first
--------------------

The top's placement stopped at its supply check, because the broadcast trees' buffers are made after the power grid's global connection and had no supply nets (10,574 pins). Placement now joins them with ``global_connect`` right after the trees are built. The clock tree's buffers have the same gap, and the global route joins them before its own supply check.

The first detailed route stopped at once on 17,988 block pins without an access point (``DRT-0073``). The floorplan placed the SRAMs and tiles exactly on the site grid, without regard to the routing tracks, which left most of their pins between tracks. Without ``-exact`` the macro placement moves each macro from its given point onto the tracks. A throwaway check of every block pin against its layer's tracks found 9,347 pins off track before and none after. Everything from the floorplan on was run again on this floorplan. The clock tree's skew across the compute domain is 53.9 ps there (``make check-clock-top``, placement estimate, limit 100 ps).

Global route
------------

The global route repairs setup and then hold (margin 10 ps) on its own parasitics, and routes again in full, since only a full route reports its overflow. The stage fails when that route ends with overflow and keeps its database under ``groute_overflow``. The first version also ran ``repair_design`` there, which buffered 68,309 nets (74,464 buffers), took setup from -168 to -324 ps and ended with 305 tracks of overflow, so the stage failed as it should. Without it:

::

    [INFO GRT-9011] Tightest area (11.4, 127.7) (13.7, 130.0) um: 126% of what detailed routing can fill; 1.7% of the die is above 100%.
    Total         84160845       8342874            9.91%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS, slow (ps)
     - -168.4
     - -7.7
   * - TNS, slow (ps)
     - -27,502.9
     - -11.8
   * - hold, fast (ps)
     - -21.9
     - +9.9
   * - overflow (tracks)
     - 0
     - 0

Hold repair added 11,054 buffers. The broadcast paths on the global routes after repair (``reports/groute_broadcast.txt``, slow corner) all meet: the stall at the tiles by +139.9 ps or more (``u_tile_00``), the weight and taps by +87.3 ps (``u_tile_08``), the ``rhs_`` bus by +79.5 ps (``u_tile_01``), and the stall at the bank wrappers by +180.9 ps (``u_bank_02``).

Detailed route and ECO
----------------------

The detailed route's first pass left 182,107 violations. The six rounds after it went up to 397,024 and then down to 3,032, where the router stopped on its own (``DRT-9910``), 455 s for the stage. The check afterwards counts 3,030 violations, 35 wiring faults and no antenna violations, with 4,755,484 um of wire. 1,161 of the violations are M3 shorts, 72 at every tile, where wires into the tiles' pins cross the tile abstract's obstruction. That obstruction covers M1 to M5 over the whole tile and reaches 23 nm past its outline, while the tile's own M3 metal reaches 17 nm past it (read from the tile's GDS), so most of these shorts are likely the abstract's and not the metal's. The rest lie mostly at the west edge beside the slope macros (x 8 to 13 um, y 100 to 135 um, "more nets than tracks") and round the hub. 2,340 nets, the stall's root first, keep only partly to their layer range (``DRT-9860``), and 6,413 um of the stall's wide-rule wires are written as taper, at the default width and spacing, where the vias under them cannot be as wide.

The first ECO also repaired the 48 slew misses. ``repair_design`` buffered 9,123 nets for them, and the router's violations went from 3,030 to 6,156, with WNS at -32.4 ps and hold at -5.1 ps. The ECO now repairs setup and hold only and reports the limits. It resized 58 cells for 34 setup endpoints, and the router's second pass brought the violations down to 2,329:

::

    Violations left: 1163 Short on M3, 149 Lef58EolKeepOut on M4, 143 Lef58SpacingEndOfLine on M4, 133 Metal Spacing on M4, 103 Short on M4, 62 Lef58EolKeepOut on M2, 59 Short on M6, 52 Lef58EolKeepOut on M6.
    [WARNING DRT-9910] 2329 violations are left after 0 rounds; this layout does not close.

Final
-----

The full extraction refuses the layout (``RCX-0577``, 377 nets touching other nets' metal), so the SPEF files come from the extraction for timing, whose couplings are grounded. The timing below is read back from those files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route
     - ECO and final
   * - WNS, slow (ps)
     - -27.4
     - +0.1
   * - TNS, slow (ps)
     - -285.9
     - 0.0
   * - hold, fast (ps)
     - +2.1
     - +2.1
   * - router violations
     - 3,030
     - 2,329
   * - wiring faults
     - 35
     - 20
   * - slew misses, test ports free
     - 48
     - 48

The broadcast paths at the final layout (``reports/final_broadcast.txt``) meet by +57.8 ps (stall, ``u_tile_00``), +94.1 ps (weight, ``u_tile_00``), +75.1 ps (``rhs_``, ``u_tile_02``) and +93.0 ps (stall at ``u_bank_00``'s wrapper). The slew misses are the scan inputs of bank wrapper registers, the scan enable of the ingress buffer and a few repair cells, up to 678 ps against 320 ps.

The GDS (``build/seaspray_top/final.gds``, 1.08 GB, 12.1 million instances in the top cell with the vias, 9.7 million fillers) takes the kit's cell layouts and the tile's own GDS, and draws the three SRAM macros from their LEF files (outline, pins and labels), which the script has to be told by name. Without that list it fails on the three SRAMs, without the tile's GDS it fails on ``seaspray_tile``, and naming the tile as a LEF macro fails too. The tile's GDS written by the changed script compares equal to the old one. The picture is ``runs/seaspray_top_final.png`` at 2 um a pixel.

Sign-off, partial
-----------------

``signoff run signoff/seaspray_top.toml --only slack,electrical --out build/signoff/top_quick -j 4`` started on the final DEF and GDS at 17:33 and had not ended at 18:22, the last look before this record, with the functional slow corner still running. Its flat timing (the tiles by their own netlists and parasitics) had finished five of the six mode and corner runs, and hold misses in every one of them, which our own timing on the tiles' models does not show:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - func, TT
     - +586.5
     - -39.6
     - 21
   * - func, FF
     - +667.9
     - -45.3
     - 16
   * - shift, SS
     - +89.0
     - -39.8
     - 46
   * - shift, FF
     - +437.6
     - -45.3
     - 16

::

    Startpoint: u_tile_09 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_bank_09.u_macro (rising edge-triggered flip-flop clocked by clk)
                                           -0.0453   slack (VIOLATED)

The worst hold paths run from a tile into its own bank's SRAM (``u_tile_09`` to ``u_bank_09``, ``u_tile_06`` to ``u_bank_06``). The items' verdicts were not out at the last look.

Not checked
-----------

Nothing here is signed off. The routed layout has 2,329 router violations and 20 wiring faults, the limits are not repaired, and the SRAMs' timing views are typical only, so the timing is an estimate. The M3 shorts at the tiles need the tile's abstract to stop its obstructions at the outline (or to leave room round its pins), which we have not changed here. The congested strip beside the slope macros needs room in the floorplan. The final picture and the GDS were not run through the layout or deck checks.
