Tile run 4: whole sign-off after the gate-level fix
===================================================

Run tile_3 left the tile OPEN on its gate-level item only, whose assertions fired before the first reset. The fix (the assertions wait for it, and the bench list carries the reset bypass's cell models) passed that item alone in eight of eight runs. This run repeats the whole sign-off on the same routed tile, so that every item is judged together: ``signoff run signoff/seaspray_tile.toml --out build/signoff/tile -j 4 --record`` at commit 2c8b59f, on the layout of ``make final-tile`` (unchanged since tile_3). It started at 19:25 and ended after 108 minutes, with 15 GB in its largest process.

Two things changed under the run. The AHB-Lite slave's reset change (commit b760a98) was written into the checkout about 30 minutes in, so the items that simulate the top's RTL after that (bench, coverage, gate level, mutants) may have read either version; the top's bench passes with both. The tile's layout was rebuilt from its floorplan about 95 minutes in, after the deck, LVS and IR items, because a shared flow file had changed. The rebuilt DEF, netlist and SPEF are identical to the ones before, and the GDS differs only in its header's date.

Verdict
-------

::

    PASS  slack        30 of 30 items passed, 1673 s
    PASS  gatesim      8 of 8 items passed, 6000 s
    PASS  mutants      2 of 2 items passed, 6499 s
    PASS  drc          3 of 3 items passed, 4953 s
    PASS  lvs          7 of 7 items passed, 175 s
    PASS  ir           2 of 2 items passed, 5142 s
    SIGNOFF PASS seaspray_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The whole list is in ``tile_4_signoff.txt``, and the figures went to ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_3
     - tile_4
   * - setup slack, worst corner (ps)
     - +23.3
     - +23.3
   * - hold slack, worst corner (ps)
     - +8.1
     - +8.1
   * - power (mW)
     - 25.19
     - 25.51
   * - gate-level item
     - FAIL
     - PASS, 8 of 8

Power moved because the bench's activity follows the RTL, which changed between the runs (frame 39,002 to 39,054 cycles).

What the notes leave out
------------------------

The deck ran on 36 of the die's 168 windows, and 17,941 markers in nine rules that the kit's own blocks break too are not judged. The kit has no LVS deck, so the layout's metal and vias were traced to the cells' pins and no device was extracted. Equivalence is proven with ``scan_en`` low only, and 941 of 40,791 compare points of the RTL check rest on 20,000 random cycles rather than a proof (the multipliers' partial products). IR drop is static, with ideal supplies on the tile's M5 pins. The mutant item's survivor notes are argued in ``mutants_tile.rst``.
