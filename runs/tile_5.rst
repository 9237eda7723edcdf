Tile run 5: whole sign-off of the rebuilt tile
==============================================

The machine was replaced before the last session, and the tile was rebuilt from an empty build folder (runs/top_10.rst) with the same figures as tile_4; its whole sign-off had not been repeated on the rebuilt files. This run does that: ``make signoff-tile`` (``signoff run signoff/seaspray_tile.toml --out build/signoff/tile -j 4``) from the checkout at commit 35061f0, on the layout of ``make final-tile``, 17:40 to 19:22 on 2026-12-23. A first start at 16:24 stopped at 17:38 on a full disk (a scratch file of a probe, since removed) and is not counted.

Verdict: **SIGNOFF PASS seaspray_tile**, 27 checks passed, none open; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults. Figures from its report: setup slack +23.3 ps, hold +8.1 ps, power 25.5 mW, IR drop 0.23%, 0 router violations; the record check found every main figure within 2% of runs/signoff.csv. Mutants passed (2 of 2 items) with the four survivors of runs/mutants_tile.rst. The deck ran on 36 of the tile's 168 windows, as the command draws them (its note: ``--seed draws others``); 17,941 markers lie in the nine rules that the command does not judge.

The verdict lines are in ``tile_5_signoff.txt``. The top's ``levels`` check reads this run.
