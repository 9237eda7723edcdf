Flat timing of the routed top
=============================

The top is timed flat by ``flow/checks/flat_timing.tcl`` in OpenSTA (``sta``, standalone), one session for each mode and corner. Each session links ``seaspray_top`` with ``seaspray_tile`` as a module, reads the top's SPEF and then the tile's SPEF once under each of the 16 instances (``read_spef -path u_tile_NN``), reads the mode's SDC with the clock tree built and the clocks propagated, and reports setup and hold, the worst paths, the skew of ``clk`` across the compute domain, and the stall, the weight broadcast and the hold into the bank's SRAM at every tile. ``flow/checks/def_routes.py`` gives the route lengths from the top's DEF, and ``make flat-timing-top`` runs the four sessions and writes the summary. The inputs were the routed top and tile of run top_7 (``final.v``, ``final_slow.spef``, ``final_fast.spef``, ``final.def``). The SRAMs have typical views only, so every figure that involves them is an estimate.

A session fails on a missing input, on any warning while the SPEF files are read, on a driver with a load whose net is unannotated, and on a missing figure. Drivers whose net has no other pin (2,648: unused outputs of adders and SRAMs, 159 in each tile and 104 at the top) carry no wire and are counted apart.

The name clash
--------------

On the top's SPEF as written, all four sessions stop within 27 s while reading it (``make flat-timing-top`` at commit a2ff446, and the same at cb64a5e):

::

    Error: flat_timing.tcl, 83 25904 warnings reading .../seaspray_top/final_slow.spef, first: Warning 1652:
      .../seaspray_top/final_slow.spef line 3032350, pin broadcast_stall_local_0:1 not found.

1,989 of the top's 122,314 nets have the name of an instance, so the reader takes each ``name:node`` for a pin of that instance and drops the node. The largest groups are the clock tree's balance pads and the broadcast trees' local buffers:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - ``broadcast_*_local_N``, the broadcast trees' local buffers
     - 538
   * - ``clock_pad_clock_registers_*``, pads before register groups
     - 842
   * - ``clock_pad_clock_sram_*``, pads before the SRAMs' clock pins
     - 335
   * - ``clock_drop_NN``, ``clock_pad_clock_drop_*``, ``clock_registers_*``, ``clock_trunk_1`` and the rest
     - 274

For the measurement only, a short filter outside the repository prefixed ``net_`` to these 1,989 nets in a copy of the netlist and of both SPEF files (6,275 netlist lines changed), and the target ran again on the copy. Nothing of it is committed. The flow has to give those nets names of their own before the top's sign-off run, and the script fails on the routed top until it does.

Figures
-------

With the renamed copy every driver with a load is annotated and every session ends. Setup counts at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - clk skew (ps)
     - Wall (s)
     - Peak (GB)
   * - func, SS
     - -26.4
     - -2,164.6
     - +7.9
     - 0
     - 125.6
     - 1,114
     - 15.9
   * - func, FF
     - +196.3
     - 0
     - +2.1
     - 0
     - 55.5
     - 1,134
     - 16.1
   * - shift, SS
     - +111.3
     - 0
     - +7.9
     - 0
     - 125.6
     - 1,071
     - 16.0
   * - shift, FF
     - +468.4
     - 0
     - +2.1
     - 0
     - 55.5
     - 1,108
     - 16.2

The functional rows come from the run at cb64a5e and the shift rows from the run at a2ff446, whose only change (the clock gates, below) does nothing in functional mode, where the gates' SE pins are held low. The summary was written from these four reports by ``flow/checks/flat_summary.py``. Hold is met in both modes by +2.1 ps, from the ingress into ``u_slope_3.u_macro`` (an estimate), the same figure as our flow's on the tile's views. Setup in shift mode meets by +111.3 ps. The reports are ``build/seaspray_top/reports/flat_*.txt``, with the worst paths in ``flat_*_paths.txt`` and the summary in ``flat_summary.txt``.

The worst setup paths at SS (functional) run from ``slope_data`` and ``slope_valid`` into the ingress buffer. The SDC counts the port budgets from ``at_mean_arrival``, which picks the register nearest the mean clock arrival. In the flat session the mean takes in the tiles' 216,416 registers, and the reference became a tile register at 819 ps, where our flow's timing on the tile's views takes the mean of the top's own registers. The input paths lose about 25 ps by that alone:

::

    400.00 1219.46 v input external delay      (reference u_tile_01/...partial[2][23]$_DFF_P_/CLK at 819.46)
         1644.24   data arrival time
         1617.83   data required time            -26.41   slack (VIOLATED)

The sign-off command's flat timing reads the same SDC the same way, so these paths need either budgets against the top's registers or a port delay that holds against the flat mean.

Skew of ``clk`` across the compute domain, midway between early and late arrival, at SS:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - registers in the tiles
     - 216,416
     - 740.0
     - 766.9
     - 814.4
   * - registers at the top
     - 14,514
     - 688.7
     - 742.1
     - 800.7
   * - SRAM clock pins
     - 21
     - 722.4
     - 747.5
     - 789.2

The spread is 125.6 ps at SS and 55.5 ps at FF, against 100 ps. The earliest are the slope wrappers' registers (``u_slope_0.hold_data``) and the latest are in ``u_tile_04`` and the top's ``band_dot`` registers. The check on the clock tree stage read 53.9 ps at SS on the placement's estimate, and the routed tree's wires, the balance pads' among them, add the rest. This is a miss of the routed top.

Tiles
-----

Functional mode, setup at SS and hold into the tile's own bank's SRAM at FF. The length is the routed length of the top net that reaches the tile's pin, from the top's DEF; a net counts whole, with the branches to the other tile of its column. "Beside" marks the slots next to the keep-out in the floorplan's band table, and the gap is the distance between the tile's outline and the keep-out.

.. list-table::
   :header-rows: 1

   * - Tile
     - Keep-out gap (um)
     - Stall (ps)
     - Stall net (um)
     - Weight (ps)
     - Weight net (um)
     - SRAM hold, FF (ps)
   * - u_tile_00
     - 127.5
     - +57.9
     - 165.4
     - +94.4
     - 170.0
     - +37.1
   * - u_tile_01
     - 254.1
     - +60.1
     - 165.4
     - +94.8
     - 170.0
     - +37.9
   * - u_tile_02
     - 253.0
     - +85.6
     - 181.6
     - +116.8
     - 217.7
     - +33.3
   * - u_tile_03, beside
     - 125.3
     - +110.6
     - 181.6
     - +156.6
     - 175.8
     - +32.2
   * - u_tile_04, beside
     - 125.3
     - +214.8
     - 163.8
     - +277.2
     - 170.3
     - +57.7
   * - u_tile_05
     - 253.0
     - +209.7
     - 163.8
     - +252.9
     - 170.3
     - +41.9
   * - u_tile_06
     - 309.6
     - +110.0
     - 163.2
     - +150.6
     - 161.4
     - +24.3
   * - u_tile_07
     - 436.3
     - +66.7
     - 172.7
     - +108.5
     - 178.7
     - +29.4
   * - u_tile_08
     - 376.9
     - +67.6
     - 172.7
     - +103.3
     - 178.7
     - +27.5
   * - u_tile_09
     - 218.0
     - +115.1
     - 163.2
     - +157.8
     - 161.4
     - +20.1
   * - u_tile_10, beside
     - 178.4
     - +143.1
     - 194.6
     - +181.7
     - 169.0
     - +16.5
   * - u_tile_11
     - 355.4
     - +100.1
     - 175.4
     - +142.3
     - 152.5
     - +28.0
   * - u_tile_12
     - 355.7
     - +112.5
     - 175.4
     - +148.1
     - 152.5
     - +28.2
   * - u_tile_13
     - 178.9
     - +152.3
     - 194.6
     - +196.3
     - 169.0
     - +12.9
   * - u_tile_14, beside
     - 13.5
     - +272.1
     - 67.6
     - +328.2
     - 66.6
     - +55.2
   * - u_tile_15, beside
     - 13.5
     - +183.4
     - 71.1
     - +212.3
     - 69.0
     - +30.0

The stall ends at the update clock gate's enable in every tile and meets by +57.9 ps at worst (``u_tile_00``), the weight broadcast by +94.4 ps, close to our flow's +57.8 and +94.1 ps on the tile's views (top_7). None of the tiles beside the keep-out is among the worst, because the hub sits in the spine east of it and their routes are short.

Hold from u_tile_09 into u_bank_09
----------------------------------

.. list-table::
   :header-rows: 1

   * - Timing
     - Hold at FF (ps)
   * - sign-off command, flat, with the clashing nets' parasitics dropped (top_7)
     - -45.3
   * - our flow on the tile's views (top_7)
     - +2.1
   * - this script, flat, renamed copy
     - +20.1

An exploratory session with the same inputs before the rename read -30.7 ps on this path at SS, against +50.5 ps once renamed. The clock drops into the tiles and the pads before the SRAMs are among the clashing nets, so without their wires the tiles' clock and the launch come early. On the full parasitics every tile meets hold into its bank, by +12.9 ps at worst (``u_tile_13``, an estimate).

Clock gates in shift mode
-------------------------

The first run of the shift sessions (cb64a5e) failed on ``no clock arrival at u_tile_00/alpha[0]$_DFF_P_/CLK``. The kit's ICGx1 describes CLK to GCLK three times: two arcs for the falling output under a ``when`` condition and one without a condition for both edges. With SE held high by the shift mode's case analysis, the condition ``ENA + !ENA*SE`` is true, the timer keeps that arc and disables the unconditional one (``report_edges`` shows it "Disabled by constant"), and the registers behind all 80 gates of the tiles saw only the falling clock. The script now sets SE unknown at every gate whose SE is a constant 1 (``set_logic_dc``), which keeps GCLK following CLK on both edges, as the gate does with SE high. This costs up to 0.3 ps of pessimism on the falling arc. The sign-off command's timing and the tile's own shift timing use the same timer on the same cells, and have not been checked for this here.

The layout of run top_8
----------------------

``make flat-timing-top FLAT_JOBS=2`` ran again on the routed top of run top_8 (commit c2c1db2's flow, nets renamed in the flow, so the SPEF files are read as written), two sessions at a time, 1,058 to 1,193 s and 16.1 to 16.4 GB each. Every driver with a load was annotated; 2,653 drivers have no load. From ``flat_summary.txt``:

::

    session      setup_wns    setup_tns   hold_wns     hold_tns  clk_skew
    func_slow        -26.4      -2229.6       16.6          0.0     129.5
    func_fast        177.6          0.0        8.0          0.0      53.0
    shift_slow       191.2          0.0       16.6          0.0     129.5
    shift_fast       484.0          0.0        8.0          0.0      53.0

* Setup at SS misses by 26.4 ps on an input budget again, now ``est_ready`` into ``u_estimate.est_data[2]``: the flat mean arrival picks a tile register at 835 ps as the reference of the 500 ps budget, where the top's own registers would give about 760 ps. The sign-off run of top_8 read these ports against its own reference and did not list them; its setup miss (-9.0 ps) was inside the hub.
* Hold meets by +8.0 ps at FF in both modes.
* ``clk`` spreads 129.5 ps at SS and 53.0 ps at FF across the compute domain, against 100 ps: earliest ``u_slope_0.hold_data[144]`` (693.5 ps), latest a register of ``u_tile_14`` (823.0 ps); the tiles' 216,416 registers lie between 757.7 and 823.0 ps, the top's 14,514 between 693.5 and 805.0 ps, the SRAMs between 716.4 and 806.7 ps. The clock tree stage's own check read 46.3 ps on the placement's estimate (top_8), so the routed tree's wires add most of the spread, as in top_7. This stays a miss.
* Stall and weight broadcast meet at every tile, by +59.4 ps (``u_tile_00``) and +100.7 ps (``u_tile_12``) at worst, and by +112.3 ps and +148.8 ps at worst beside the keep-out; hold from each tile into its own bank's SRAM meets by +24.8 ps at worst (``u_tile_09``, an estimate on the SRAM's typical view).

The layout of run top_13
-----------------------

``make flat-timing-top FLAT_SESSIONS="func_slow" FLAT_JOBS=1`` at commit 18d5b2c ran the functional SS session alone on the routed top of run top_13 (1,091 s, 14.9 GB), beside the sign-off run; the other three sessions were not run, so the summary step failed on their missing reports, as it should. Every driver with a load was annotated; 2,665 drivers have no load. From ``flat_func_slow.txt``:

* Setup -8.1 ps against the flat reference of the port budgets (the flat mean arrival; the sign-off command's own session read +15.2 ps), hold +10.8 ps at SS.
* ``clk`` spreads 130.5 ps at SS across the compute domain, against 100 ps: the tiles' 216,416 registers lie between 785.7 and 848.6 ps, the top's 14,514 between 718.1 and 844.4 ps (earliest ``u_slope_1.hold_data[93]``), the SRAMs between 749.5 and 838.6 ps. This is the same miss as on top_8.
* Stall and weight broadcast meet at every tile, by +73.3 ps (``u_tile_00``) and +90.2 ps (``u_tile_11``) at worst; hold from each tile into its own bank's SRAM at SS is +74.8 ps at worst (``u_tile_09``). The FF sessions, which decide hold, were not run.

Bad inputs
----------

Each check was seen to fail on a bad input, at a04fea4 for the sessions:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the top's SPEF as written (1,989 clashing nets)
     - fails in every session on 25,904 reader warnings
   * - the renamed top SPEF cut after 99,999 of its 122,314 nets
     - fails after 219 s: ``22315 drivers with unannotated parasitics, first: {unannotated _056774_/Y} ...``
   * - a tile SPEF path that does not exist
     - fails at once: ``missing tile SPEF: .../final_slow.spef``
   * - the top's DEF cut inside its nets
     - ``def_routes.py`` fails: ``ends inside NETS``
   * - a session report without its ``clk_skew_ps`` line, and a missing report
     - ``flat_summary.py`` fails on each

The first cut SPEF run (a2ff446) also failed, but on a count of the annotation report that took a partially annotated driver's listed loads for drivers. The script now reads them as part of their driver.

Not checked
-----------

The typical corner was not run. The tile's and the top's SPEF files hold the same values at every corner (one set of extraction rules), with couplings grounded, so crosstalk is not timed. The sessions ran one at a time (``FLAT_JOBS=1``), since each holds 16 GB. Two runs of the functional sessions at a2ff446 were stopped from outside (SIGTERM, then the kernel's out-of-memory kill) while a whole sign-off run shared the machine, so the functional figures are from cb64a5e. The route length is that of the top net at the tile's pin; the lengths of all top nets on the path, each counted whole, are in the reports for reference only. The keep-out marks follow the floorplan's band table, not a rule of distance.

The layout of run top_16
------------------------

``make flat-timing-top FLAT_SESSIONS="func_slow" FLAT_JOBS=1`` at commit 83cd1ef ran the functional SS session alone on the routed top of run top_16 (932 s, 16.0 GB), beside the sign-off run; the other three sessions were not run, so the summary step failed on their missing reports, as it should. 2,648 drivers have no load. From ``flat_func_slow.txt``:

* ``clk`` spreads 102.0 ps at SS across the compute domain, against 100 ps (top_13: 130.5 ps): the tiles' registers lie between 750.2 and 825.1 ps, the top's between 723.1 and 808.7 ps (earliest ``u_estimate.buffer_x[0][184]``), the SRAMs between 730.4 and 810.1 ps. The routed ECO's pads (186 on 157 leaf nets) took the spread down by 28.5 ps; the ECO's own estimate read 99.0 ps, 3 ps under this, so the miss remains, by 2 ps.
* Setup -12.2 ps against the flat reference of the port budgets (``slope_valid`` into the ingress buffer), hold +17.9 ps at SS.
* Stall and weight broadcast meet at every tile, by +81.7 ps (``u_tile_07``) and +93.7 ps (``u_tile_00``) at worst; hold from each tile into its own bank's SRAM at SS is +76.2 ps at worst (``u_tile_09``). The FF sessions, which decide hold, were not run.

The layout of run top_20
------------------------

``make flat-timing-top FLAT_JOBS=1`` at commit 6ecf345 ran all four sessions on the routed top of run top_20 (2026-12-24 05:02 to 06:34; 1,165 to 1,631 s and 16.1 to 16.3 GB a session), beside the top's whole sign-off run and, for part of the time, CI. 2,650 drivers have no load. From ``flat_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - clk spread (ps)
   * - func, SS
     - -25.0
     - +17.9
     - 94.9
   * - func, FF
     - +193.9
     - +7.9
     - 42.0
   * - shift, SS
     - +185.1
     - +17.9
     - 94.9
   * - shift, FF
     - +488.3
     - +7.9
     - 42.0

* ``clk`` spreads 94.9 ps at SS across the compute domain, within the 100 ps target (top_16: 102.0 ps, top_13: 130.5 ps): the tiles' registers lie between 749.9 and 819.1 ps, the top's between 724.2 and 801.7 ps (earliest ``u_ingress.buffer_entry[1][158]``), the SRAMs between 729.7 and 794.0 ps. The routed ECO's estimate read 91.1 ps, 3.8 ps under the flat figure.
* Hold at FF, the first time the FF sessions have run: +7.9 ps in both modes, ``u_ingress.buffer_entry[1][156]`` into ``buffer_entry[0][146]``, inside the top. Hold from each tile into its own bank's SRAM at FF is +16.6 ps at worst (``u_tile_10``); it rests on the SRAMs' typical-only views, so it is an estimate.
* Setup -25.0 ps at SS in the functional mode, ``slope_valid`` into ``u_ingress.buffer_entry[1][94]``, against the flat reference of the port budgets (the flat mean arrival takes in the tiles' registers, as above); the flow read -3.15 ps on that endpoint. Every path between registers meets. In the shift mode the broadcast columns read 9,000 ps more, since that mode's SDC clocks ``clk`` at a 10,000 ps period.
* Stall and weight broadcast meet at every tile at SS, by +97.6 ps and +89.9 ps at worst (both ``u_tile_00``), and by +134.2 ps for the stall beside the keep-out (``u_tile_03``).
