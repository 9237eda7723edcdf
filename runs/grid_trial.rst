Grid trials on the layout of top_13
===================================

The sign-off of top_13 read 3.37% of IR drop on VDD and 3.31% on VSS at the weight memory, against 2% (runs/top_13.rst). To find which straps set the drop, ``make grid-trial-top`` (``flow/checks/grid_trial.tcl``, then ``flow/checks/grid_map.py``) takes top_13's final database, removes its supply wires and pins, lays the grid again with ``top_grid`` (``flow/seaspray_top/grid.tcl``, the grid of the flow with the M5, M6 and M7 pitches as arguments) and solves VDD with the layout tool's static solver: the slow corner, the timer's default activity, the SRAMs' power from their views, 0.7 V, fed over the M9 straps. One trial takes about two minutes and 5 GB on one thread. These are that solver's figures, not sign-off's, and rest on the SRAMs' typical-only views: estimates. Run with the scripts of the commit that adds this record, on 2026-12-23 from 17:55 to 18:10.

.. list-table::
   :header-rows: 1

   * - Pitches M5, M6, M7 (um)
     - Worst drop
     - Where
   * - 10.8, 10.8, 21.6 (top_13)
     - 30.3 mV, 4.33%
     - ``u_weights.u_macro`` (534.6, 362.3), as in sign-off
   * - 5.4, 10.8, 21.6
     - 29.4 mV, 4.20%
     - the weight memory
   * - 10.8, 10.8, 10.8
     - 24.2 mV, 3.45%
     - hub, north (573.4, 590.5)
   * - 5.4, 10.8, 14.4
     - 22.5 mV, 3.21%
     - the weight memory
   * - 5.4, 10.8, 10.8
     - 22.3 mV, 3.19%
     - the weight memory
   * - 10.8, 5.4, 10.8
     - 21.4 mV, 3.06%
     - slope registers (47.7, 11.6)
   * - 5.4, 7.2, 21.6
     - 16.8 mV, 2.40%
     - hub (534.5, 427.9)
   * - 7.2, 7.2, 14.4
     - 16.6 mV, 2.38%
     - hub (545.3, 422.6)
   * - 5.4, 5.4, 21.6
     - 15.8 mV, 2.26%
     - hub (534.5, 427.9)
   * - 5.4, 7.2, 14.4
     - 13.8 mV, 1.97%
     - hub (561.4, 422.6)
   * - 5.4, 5.4, 10.8 (top_15)
     - 11.3 mV, 1.62%
     - hub (545.3, 422.6)

The solver's map of top_13's grid (``map.txt``, worst drop in mV in 40 um squares) shows the hub east of the keep-out at 14 to 30 mV, the channels between the slots and the south pin rows at up to 25 mV, and the tiles at under 10: the top's own cells, not the weight memory alone, draw the current, and their M1 and M2 rails reach the M5 straps only every 10.8 um. No one layer does it: halving M5 alone gained 0.1 point, M6 and M7 bring the current down from the mesh. Sign-off's 3.37% on top_13 against this solver's 4.33% at the slow corner (a ratio of 0.78) puts 5.4, 7.2 and 14.4 um near 1.5% in sign-off; that is an estimate, and only a sign-off run on a layout with that grid decides it. Halving all three (run top_15) read 1.6% but cost the broadcast trees and the slope macros' pins their tracks, so the flow takes 5.4, 7.2 and 14.4 um (``grid_pitches`` in ``flow/seaspray_top/setup.tcl``).

Bad inputs: two pitches in place of three stop the trial before it loads the database (``GRID_PITCHES needs three pitches``), and a voltage file with a short line makes ``grid_map.py`` exit 1 (``line not understood``).

The map of top_13's grid (10.8, 10.8 and 21.6 um), worst drop in mV in each 40 um square, north at the top:

::

   worst 30.3 mV (4.33%) at u_weights.u_macro (534.6, 362.3) um
    680   5   5   0   0   3   9   0   0   2   5   0   0   0   2   4   0   0   2   8   0   0   0   0
    640   6   3   1   .   5   1   .   2   4   6   .   1   .   5   2   .   1   3   6   .   2   .   1
    600   5   3   .   .   6   4   .   .   3   7   .   .   .   4   3   .   .   3   3   .   .   .   0
    560  20  21   2   3  11  15   3   3   9  14   6   5   4  17  25   5   1   7  10   2   1   0   2
    520   8   2   2   .   8   3   .   4  12  13   .   5   .  13   4   .   3  12   9   .   1   .   3
    480   3   3   .   .   5   9   .   .   5   5   .   .   .   7   3   .   .   6   6   .   .   .   1
    440   4   2   0   0   4   7   1   1   3   7   2   5   6  11  23   4   1   4   8   2   1   1   2
    400   0   0   0   0   0   0   0   0   0   1   1  14  26  30  27  17   2   3   1   2   9   4   1
    360   0   0   0   0   0   0   0   1   2   2   2  12   7  30  19  19   2   2   1   3  11   5   3
    320   1   0   0   0   1   2   2   2   2   3   2   9   9   6  14  14   3   3   4   2  10   5   1
    280   7   1   0   2   5   .   .   .   .   3   3  15  26  24  17   1   0   1   1   1   4   2   1
    240  10   2   1   4  12   .   .   .   .   2   2   2   5  11  19   1   1   4   7   1   2   1   1
    200  11   8   0   4   9   .   .   .   .   3   3   2   3   8   4   .   .   4   9   .   .   .   2
    160   8   6   1   5  16   .   .   .   .   2   2   2   4   8   3   .   2   6   8   .   1   .   2
    120  13   6   5  11  23  17   2   4   4  13   4   2   2  12  19   2   1   8  10   2   2   1   2
     80  10  10   1   7  14  13   .   .   7   8   .   .   .  13   5   .   .  10  10   .   .   .   2
     40   4   3   0   2   7   3   .   2   6   7   .   4   .   8   2   .   3   8   6   .   1   .   2
      0   3  24   4  17   3   4   0   0   3   5   1   1   0   3   6   0   0   3   2   0   0   0   0
          0   4   8  12  16  20  24  28  32  36  40  44  48  52  56  60  64  68  72  76  80  84  88   (x in tens of um)

and of the chosen grid (5.4, 7.2 and 14.4 um):

::

   worst 13.8 mV (1.97%) at clkbuf_3_3__f_clock_net_registers_north_2_hub (561.4, 422.6) um
    680   1   1   0   0   1   4   0   0   1   2   0   0   0   1   3   0   0   2   3   0   0   0   0
    640   2   1   1   .   3   1   .   1   3   4   .   1   .   3   1   .   1   3   3   .   1   .   1
    600   4   1   .   .   2   2   .   .   2   3   .   .   .   3   1   .   .   2   1   .   .   .   0
    560   5   5   1   1   5   6   1   1   5   6   3   3   3   5   8   2   1   5   6   1   1   0   1
    520   4   1   1   .   4   2   .   2   7   9   .   2   .   7   2   .   2   9   4   .   1   .   2
    480   2   1   .   .   2   4   .   .   3   3   .   .   .   5   1   .   .   4   3   .   .   .   1
    440   3   0   0   0   1   3   0   0   2   2   1   2   2   5   7   2   1   3   4   0   1   1   1
    400   0   0   0   0   0   0   0   0   0   1   1   8  12  14  14  10   0   1   0   1   5   2   1
    360   0   0   0   0   0   0   0   1   1   1   1   6   3   7  10  10   1   1   1   1   7   2   2
    320   1   0   0   0   1   1   1   1   1   2   1   5   4   2   7   7   1   2   2   1   6   2   1
    280   4   0   0   1   3   .   .   .   .   2   2   7  12  11   7   1   0   1   0   0   2   1   1
    240   6   1   1   2   6   .   .   .   .   1   1   1   2   4   6   1   0   3   4   0   1   0   1
    200   7   3   0   3   6   .   .   .   .   2   2   1   2   3   2   .   .   4   4   .   .   .   1
    160   3   3   1   3   5   .   .   .   .   2   1   1   2   4   2   .   1   6   4   .   0   .   2
    120   7   2   2   5  10   7   1   2   2   5   2   1   1   5   6   1   1   4   5   1   1   0   2
     80   6   4   0   4   8   6   .   .   4   5   .   .   .   6   3   .   .   7   4   .   .   .   1
     40   2   1   0   1   4   2   .   1   4   5   .   2   .   4   1   .   2   6   3   .   1   .   1
      0   1   7   2   6   2   2   0   0   2   3   0   1   0   2   2   0   0   2   1   0   0   0   0
          0   4   8  12  16  20  24  28  32  36  40  44  48  52  56  60  64  68  72  76  80  84  88   (x in tens of um)

Trials with the macros' power (2026-12-23)
------------------------------------------

Sign-off of top_16 put the worst drop at the centres of the south row of tiles, which the trials above could not show: the tile's timing view carries no power, so this solver saw the tiles draw next to nothing. ``GRID_MACRO_MW`` now gives each instance of a named macro a power of its own (``set_pdnsim_inst_power``), and ``GRID_PITCHES`` takes a fourth figure, the pitch of the M8 and M9 mesh. Four trials ran on run top_18's routed database (top_16's route) with the tile at 25.5 mW (its sign-off power) and the SRAMs at the specification's 2.5, 4.0 and 1.5 mW, two threads each, 22:48 to 22:50 on 2026-12-23:

.. list-table::
   :header-rows: 1

   * - Pitches M5, M6, M7, M8/M9 (um)
     - Worst drop
     - Where
   * - 5.4, 7.2, 14.4, 25.2 (top_16)
     - 51.0 mV, 7.28%
     - ``u_tile_10``, at its centre (642.2, 197.4)
   * - 5.4, 7.2, 14.4, 12.6
     - 49.5 mV, 7.08%
     - ``u_tile_10``
   * - 5.4, 7.2, 14.4, 8.4
     - 49.5 mV, 7.07%
     - ``u_tile_10``
   * - 5.4, 7.2, 7.2, 25.2
     - 50.0 mV, 7.15%
     - ``u_tile_10``

Every tile read 48 to 51 mV in its 40 um square and the top's own cells around it under 10 mV, whatever the straps above. That fits a solver that takes a macro's power in at one point of its supply pins, so that the figure is the spreading from that point; how it spreads a macro's power was not looked into. Either way the figure hardly moves with the grid's pitches. These trials therefore cannot judge the tiles' drop, and the M8 and M9 mesh of run top_19 (12.6 um) was chosen by reasoning on the path of a tile's current (runs/top_19.rst), to be judged by sign-off.

Bad inputs: an odd count of ``GRID_MACRO_MW`` figures stops the trial before it loads the database (``GRID_MACRO_MW needs pairs of a master and mW``), and a master with no instance stops it after (``GRID_MACRO_MW names seaspray_tiles, which has no instance``); both were run on 2026-12-24.
