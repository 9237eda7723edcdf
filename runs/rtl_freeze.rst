RTL freeze
==========

The RTL is frozen at commit b760a98. Its last change made the AHB-Lite slave's transfer state leave reset from the ``hresetn`` port rather than from its own value, which the four-state reset check of the placed netlist asked for (``own_checks.rst``). From here on, an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

The freeze rests on these runs at that RTL: the sign-off bench (four runs, bit-exact against the model), coverage and mutants at both levels in CI, the tile's whole sign-off (run tile_4, SIGNOFF PASS) and the top's layout to GDS (run top_8).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
     - From
   * - ``seaspray_tile``
     - 132.354
     - 115.560
     - 15,294.8
     - 58% starting utilization of the synthesized tile (run tile_2), on the site grid
   * - ``seaspray_top``
     - 897.750
     - 718.200
     - 644,764.1
     - the floorplan's four rows of five slots, slot channels of at most 12 um, a 12 um margin and the 1.25:1 aspect (run top_2)

The top's outline is the figure for a goal on ``die_area_um2``. The tile's figure is the one that its sign-off records (``signoff.csv``).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 744c126
     - ``seaspray_top`` joins the tiles' scan chains to the ``scan_in`` ports in the RTL (specification, Scan and clock gating); no functional path changes
     - the sign-off's ``equiv`` and ``rtl`` checks of run top_8 counted the tiles' 32 scan inputs, rewired by the layout's stitching, as differences; in run top_9 both pass on every item
   * - 58e0cf2
     - the slope wrappers' data registers take zero on a step of the data stage where they were not read, and the slope reader joins each half of the beat by OR (even words from wrappers 0 and 2, odd words from 1 and 3); the one-bit pair select ``data_half`` and its 512 multiplexer selects go. The beat registers get the same value on every beat, since a wrapper pair that was not read is masked off by ``data_mask`` as before
     - the placed worst path of run top_9 (-62.4 ps) and of run top_10 (-63.4 ps), and the SS setup miss of top_9's sign-off timing (-14.1 ps), all from ``u_reader.data_half`` into the beat registers; the sign-off bench passed 8 of 8 runs after the change with the same cycle counts, and coverage and mutants passed (survivors unchanged)
   * - 653d62a
     - 58e0cf2 taken back: the RTL is again that of 744c126
     - run top_11, the same flow on the changed RTL, placed at -108.5 ps (the stall request from the estimate staging, through an OR gate that the placer put by the slope slots) and ended at -27.1 ps with 23 slew misses, where top_10 on the RTL before it ended at +16.4 ps with one; with a session's time left for one sign-off run, that run is top_10, which needs this RTL. The change stands as the answer to the ``data_half`` path if placement is taken up again
   * - eeaf76b
     - the AHB-Lite slave holds the first transfer after ``hresetn`` until the first status answer has refreshed its copies (a crossing transfer's own answer does it), and the raw ``hresetn`` port no longer qualifies its accept, send and transfer-state logic, which now leave reset through the synchronized reset
     - the testbench's new recovery checks failed on the slave before it (EVENTS read 0x00 for 0x08, 30 failures), and sign-off's crossing check with hresetn of scheme reset found 194 crossings from the raw port into 48 command bits, the weight port and the transfer state (runs/top_22.rst)
   * - 24900fd
     - the AHB-Lite slave's address-phase registers load only on ``hready`` with ``hreadyout`` high, so a transfer that the slave holds keeps its own address and direction until it ends
     - behind an interconnect whose select resets with ``hresetn``, ``hready`` rises while the slave holds a transfer, and the waiting access then went over the crossing with the idle bus's address; the testbench's new recovery sequence failed 13 checks on the slave before the change (runs/top_24.rst)

The outline is unchanged.
