Top run 5: planned trees for the stall, the tap broadcast and the rhs\_ bus
===========================================================================

The stall, the weight and tap broadcast (``tap_weight``, ``tap_source``, ``tap_control``) and the ``rhs_`` bus each leave one register at the hub and reach every tile, and the stall also reaches the port multiplexers and hold registers of every bank wrapper. In run 2 these were buffered by repair alone. The stall reached ``u_tile_01`` at 842 ps through some 20 BUFx2 and BUFx3 repeaters of 30 to 50 ps each, against 498 ps required, and a ``tap_source`` bit reached ``u_tile_07`` at 1,109 ps.

Cause
-----

Two things made those chains. The placement estimate priced every wire at the platform's single signal value (32 ohm/um, an M2 and M3 average), although these nets can run on M6 and M7 at 12 ohm/um, so repair took every wire for far slower than it is and strung small repeaters along it. The stall shared one net with some 2,900 loads at the hub and in the bank wrappers, so the fanout tree of ``repair_design`` mixed the far tiles in with local loads, and ``repair_timing`` then rebuffered the result. With the 5% derate, 20 repeaters of 40 ps leave nothing of the 480 ps that the stall has at the far tiles.

Fix
---

``flow/seaspray_top/broadcast.tcl`` builds a tree for each of the 269 port bits (the stall, 49 tap bits and 219 ``rhs_`` bits) before the timing-driven placement, from points that it reads off the placed floorplan. It finds each bit's net from the tiles' pins and the launching register behind it, so a renamed or retimed hub register moves nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where it stands
     - Drives
   * - root
     - beside the launching register, in the hub region
     - the two trunks
   * - trunk
     - at the hub region's edge in the middle column's channel (x 537 um), with repeaters at most 200 um apart
     - the middle junction of each half
   * - bus
     - at each junction, where the channel between the two tile rows of a half (y 584.7 and 133.5 um) crosses a column channel east of the tiles
     - the next junction outward
   * - drop
     - at each junction the bus passes
     - the pins of both tiles of that column
   * - leaf
     - among the stall's loads in each bank wrapper, a buffer and an inverter for each wrapper
     - the wrapper's local tree, which repair builds

The last junction on each side drives its tiles itself. The stall's wrapper loads (2,053 pins) get a second tree of the same kind from the same register, so that they load none of the tiles' junctions. The nets from the register to the roots keep only the roots, every other load moves behind a buffer of its own, and an inverter on the way is set to INVx3 (INVx4 SLVT for the stall) and kept, since repair shrank it where the ideal clocks left slack. The trees use BUFx12f LVT, and the stall's BUFx16f SLVT, since it has about 480 ps to the tiles against the broadcast's 840. In all there are 4,717 tree nets and 4,749 buffers.

The buffers hold their points (FIRM) through the timing-driven placement, are kept from repair (``set_dont_touch``), and take legal sites with the rest at the detailed placement, on average 0.3 to 2.6 um from their points by stage and 9.1 um at most (``reports/place_tree.txt``). Their nets are given M6 and M7 through the router's hook, which also makes its placement estimate price them on those layers. The stall's trees get a rule of twice the width and spacing on M6 and M7, which halves their resistance. The rule is assigned after the placement reports, because this router's placement estimate counts a rule only in the session that created it. The placement figures below are therefore without it.

A first version ran every bus along the channel's middle. The channel holds about 190 M6 tracks against 270 nets, and the trial global route put long stretches on M4, which cost the stall up to 230 ps against the placement estimate. Each tree's bus now runs a little lower than the last, and its trunk a little further west, spreading all of them over a band of 60 um over the lower row of tiles, whose abstracts leave M6 and M7 free. The stall takes the place nearest the middle. In the trial global route of this run, 89% of the trees' guide length lies on M6 and M7 (``reports/place_groute_layers.txt``).

Result
------

Slack at the slow corner against the tiles' models, with ideal clocks at the top, from ``reports/place_broadcast.txt`` before (run 2, the same placement flow without the trees, which gives run 2's figures again) and after. The length is the wire along the path, the driver-to-load distance (x plus y) of each of its nets added up. "Global route" is the trial global route of the same placement (``make route-trial-top``, ``reports/place_groute_broadcast.txt``), timed on its routes.

.. list-table::
   :header-rows: 1

   * - Tile
     - Stall before (ps)
     - Stall after (ps)
     - Stall, global route (ps)
     - Stall length before (um)
     - Stall length after (um)
     - Weight before (ps)
     - Weight after (ps)
     - Weight, global route (ps)
     - Weight length before (um)
     - Weight length after (um)
   * - u_tile_00
     - -193.5
     - +83.3
     - +80.6
     - 610
     - 800
     - -198.3
     - +304.1
     - +211.4
     - 894
     - 843
   * - u_tile_01
     - -344.4
     - +88.8
     - +94.4
     - 750
     - 777
     - -130.3
     - +293.9
     - +196.1
     - 711
     - 897
   * - u_tile_02
     - -267.1
     - +127.4
     - +123.3
     - 585
     - 621
     - -50.2
     - +344.9
     - +273.3
     - 725
     - 674
   * - u_tile_03
     - -119.7
     - +132.4
     - +127.9
     - 456
     - 601
     - +60.9
     - +337.5
     - +278.1
     - 623
     - 713
   * - u_tile_04
     - +83.8
     - +196.8
     - +163.7
     - 303
     - 445
     - -82.7
     - +418.6
     - +363.2
     - 768
     - 491
   * - u_tile_05
     - -61.4
     - +202.7
     - +209.6
     - 432
     - 421
     - -55.3
     - +408.3
     - +385.7
     - 693
     - 545
   * - u_tile_06
     - -192.6
     - +128.6
     - +97.4
     - 612
     - 620
     - -25.2
     - +344.4
     - +238.6
     - 811
     - 676
   * - u_tile_07
     - -331.3
     - +84.9
     - +72.4
     - 787
     - 796
     - -271.1
     - +303.1
     - +196.0
     - 922
     - 850
   * - u_tile_08
     - -226.3
     - +90.3
     - +83.0
     - 656
     - 774
     - -171.0
     - +295.9
     - +237.5
     - 791
     - 889
   * - u_tile_09
     - -86.4
     - +133.6
     - +120.9
     - 484
     - 599
     - +66.3
     - +336.8
     - +289.4
     - 711
     - 715
   * - u_tile_10
     - +59.8
     - +144.4
     - +146.8
     - 340
     - 525
     - -52.5
     - +360.1
     - +309.7
     - 766
     - 571
   * - u_tile_11
     - -345.7
     - +100.6
     - +133.8
     - 775
     - 701
     - -193.7
     - +317.8
     - +261.8
     - 940
     - 748
   * - u_tile_12
     - -251.7
     - +106.1
     - +132.7
     - 645
     - 679
     - -197.3
     - +310.5
     - +251.6
     - 1029
     - 786
   * - u_tile_13
     - -74.0
     - +149.5
     - +152.0
     - 470
     - 504
     - -27.9
     - +352.7
     - +296.5
     - 689
     - 609
   * - u_tile_14
     - +108.6
     - +227.3
     - +213.7
     - 280
     - 328
     - -147.7
     - +431.0
     - +417.6
     - 870
     - 434
   * - u_tile_15
     - +109.0
     - +183.2
     - +201.6
     - 346
     - 505
     - -141.3
     - +391.4
     - +351.4
     - 851
     - 610

The ``rhs_`` bus went from -276 to +1.5 ps to +242 to +410 ps (+90 ps or more at global route). The stall at the bank wrappers, from the stall register through the leaves to each wrapper's own registers and macro pins, is met by +38 ps or more at placement and +3.9 ps or more at global route (``u_bank_03``).

::

    end path startpoint slack_ps length_um
    u_tile_07 stall u_sequencer.stall$_DFF_P_/QN 84.9 796.5
    u_tile_07 weight u_broadcast.tap_control[3]$_DFFE_PP_/QN 303.1 850.4
    u_tile_07 rhs u_reader.rhs_data[160]$_DFFE_PP_/QN 271.1 852.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 5
     - Run 5, global route
   * - WNS (ps)
     - -584.1
     - -321.7
     - -281.9
   * - TNS (ns)
     - -338.3
     - -108.4
     - -55.9
   * - hold, ideal clock (ps)
     - +5.1
     - +5.2
     - +1.2
   * - design area (um2)
     - 292,093
     - 292,398
     -

The remaining misses are the slope reader's ``rhs_data`` inputs, the bridge's reads, the bank address and write data and the reduction, which are left to the RTL's pipelining, and ``rst_n`` into the banks' write enables through the synchronizer's bypass, as in run 2.

Copies of the stall register
----------------------------

A copy of the stall register for each half (or for each column) would still be one register stage, and it would take the shared inverter and the 2,900 other loads of the register's output off the tiles' path. From the path reports of this run that is worth roughly 40 ps at the far tiles, and a copy placed at the hub's edge would shorten the root's hop as well. The RTL would have to change: the router can copy registers, but the sign-off rtl check and the equivalence check pair registers by name and would not know such copies. The change would be an output ``stall_tile[1:0]`` of the sequencer, assigned in the same ``always_ff`` as ``stall`` from the same three requests and reset to zero with it, with ``u_tile_00`` to ``u_tile_09`` on bit 1 and ``u_tile_10`` to ``u_tile_15`` on bit 0 in ``seaspray_top``, and the specification saying that the copies are one register stage. The keep policy of synthesis keeps both. We have not made this change, since the trees meet the stall without it.

Not checked
-----------

All figures are estimates from placement or from global routes, with the SRAMs' typical-only views; nothing is routed in detail or extracted. The global-route trial repairs nothing. The clock is ideal here; run 6 builds the tree.
