Top run 11: the slope reader's pair select taken out of the data stage
======================================================================

This run took the top from synthesis to GDS (``make final-top`` with ``LAYOUT_THREADS=8``, started 09:10 on 2026-12-23) on commit 72557b5, whose RTL had 58e0cf2: the slope wrappers' data registers take zero on a step where they were not read, and the reader joins the halves by OR, so ``u_reader.data_half`` and its 512 multiplexer selects go. Flow and tiles as in run top_10. Figures are the flow's own, with the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - synthesis
     - 
     - 
     - 48,105 cells, 14,906 registers; the latest path by synthesis's estimate now runs from ``u_reader.data_rotate[2]``
   * - placement
     - -108.5
     - -8.3
     - ``u_estimate.est_stall_req`` to ``u_sequencer.bank_stall``
   * - clock tree
     - -51.8
     - -2.3
     - 
   * - global route, after repair
     - -71.5
     - +10.1
     - no overflow; before the repair -69.0
   * - detailed route
     - -90.6
     - +8.6
     - 0 router violations
   * - routed ECO and final
     - -27.1
     - +8.6
     - 23 slew misses; area 297,736 um2

The placed worst path runs from the estimate staging at the east edge (x 825.8 um) to the hub (x 474.6 um) by way of the west: the OR of the three stall requests, which serves the sequencer's ``stall`` and ``bank_stall`` and the slope reader's copy of stall alike, stands at x 199 um by the slope slots, where the reader's copy is. At global route the repair stopped on ``u_reader.rhs_data[43]`` into tile 7 (-67.2 ps, a clock-to-output of 293 ps read on the global route's estimate of a 0.5 um net; the final layout reads that tree at +110 ps), and left the other ends: the divider's ``overflow`` register, ``slope_last``, ``est_ready`` and the reader's rotation at -60 to -70 ps.

The run was not taken further: top_10 on the RTL before the change ended at +16.4 ps with one slew miss, and went to sign-off. The RTL change was taken back (653d62a, runs/rtl_freeze.rst). Whether the change helps placement was not settled by this single run, since the worst placed path moved to the stall request.
