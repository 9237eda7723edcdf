Top run 24: the slave's address-phase registers hold while a transfer is held
==============================================================================

Top_23 left the AHB-Lite slave with a fault that only an interconnect whose data-phase select resets with ``hresetn`` shows. Such an interconnect raises ``hready`` as soon as ``hresetn`` falls, while the slave may still hold a bank access or EVENTS write with ``hreadyout`` low. The slave's address-phase registers (``phase_addr``, ``phase_write``, ``phase_word``) loaded on every ``hready``, so they took the idle bus's address and direction. In the three cycles before the synchronized reset the waiting access was then sent over the crossing with them. A bank word that nobody addressed was written, or, for an idle address outside the banks, an EVENTS clear of ``hwdata[4:0]`` went out. The Resets row of the interface allows only the waiting transfer itself, at its own address.

The change (commit 24900fd)
---------------------------

The three registers now load on ``hready`` with ``hreadyout`` high, that is, only while the slave holds no transfer. Every reader of them (the decode in FIRST and the crossing command in CROSS) keeps the transfer's own address until the transfer ends. No other register is read by a transfer after its address phase. ``hwdata`` is read as the bus gives it, which the Resets row allows.

The testbench gained a switch, off by default, that models such an interconnect, and the recovery run a sequence with it. A bank read, a bank write or an EVENTS write waits on the crossing, and ``hresetn`` falls 1 to 4 cycles into its data phase, at eight successive start cycles. The master in reset drives an IDLE write to a kept bank word, to STATUS or to an unlisted address, with and without the grant. After 16 cycles of reset the kept word must read as written and EVENTS must still hold START_DISCARDED alone.

.. list-table::
   :header-rows: 1

   * - Run on the RTL
     - Slave before the change
     - Slave after it
   * - recovery, new sequence (48 cases)
     - BENCH FAIL, 13 failures (kept word overwritten, START_DISCARDED cleared)
     - BENCH PASS
   * - sign-off bench (``--only bench``)
     - 7 of 8 items
     - 8 of 8 items
   * - workload, traffic, cases
     - pass
     - pass, with the same logs as before

A failing line on the slave before the change::

   BENCH FAIL recovery at cycle 346100: fabric reset 4 cycles into a waiting bank read from offset 3, idle bus at 00019e78 with the grant: bank 9 row 231 word 2 reads 7821c1df, expected 4c337a1b

The layout
----------

The top ran again from synthesis at eight threads on 2026-12-25, from 19:45 to 21:03, with the files of commit 24900fd. The tile's build is unchanged (its synthesis inputs hash to the same stamp), so top_24 uses the tile GDS and views of tile_9's sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other (top_23 in brackets)
   * - placement
     - -41.4
     - -3.6
     - TNS -41.4 ps (+18.4 ps, TNS 0); area 293,795 um2 (293,586)
   * - clock tree
     - -58.9
     - +0.5
     - TNS -5,806.9 ps (-28.7 ps, TNS -817.3 ps)
   * - global route, after repair
     - -3.9
     - +8.4
     - overflow 0 (-62.6 ps, overflow 0)
   * - detailed route
     - -13.5
     - +5.6
     - 0 router violations in 620 s (0 in 682 s), no wiring fault, no antenna violation
   * - routed ECO
     - +7.5
     - +9.5
     - 0 router violations; clock spread 93.4 ps after 142 pads (91.3 ps after 90); one wiring fault, a loop; ECO 2,824 s (2,144 s)
   * - port-buffer stage and final
     - +7.5
     - +9.5
     - 3 ports mended (2); 0 router violations; area 297,950 um2 (297,048)

The placed setup is limited by ``slope_valid`` into ``u_ingress.dropping``, a port path under the ideal clock, and the final setup by ``slope_data[15]`` into ``u_ingress.buffer_entry[1][207]`` (+7.5 ps), where top_23's was the ``clk`` to ``hclk`` status word.

The detailed route went 78,062, 6,323, 193, 23, 72, 131, 23, 4, 2 and 0 violations. The routed ECO's first route after its repairs left 58 violations, most of them again at x = 12.7 to 12.9 um, the west edge of the slope fence. Its further router calls closed them, and its routed limit round ended at 0 (tools/logs/top_24_route.txt).

The router's wiring check lists one loop after the routed ECO, on ``rhs_data_156_bus_south_2`` in M1 at (538.353, 105.921) um, the output of the fixed broadcast buffer ``broadcast_rhs_data_156_bus_south_2``. A loop joins the net to itself, so it is neither an open nor a short, and the router counts no violation there. It was left in this layout and is listed as open.

The port-buffer stage mended three outputs whose driving cell was not a buffer after the ECO: ``est_data[83]``, ``est_data[85]`` and ``est_data[95]``.

The hand-off views and both pictures were written again from this layout (commit e82dd78).

Sign-off, in parts
------------------

The logs are in ``top_24_signoff.txt``.

- Lock, rebuilt (5 of 5), size, structure, design, rtl, bench (8 of 8), placement and goals (4 of 4) passed. Coverage (3 of 3) and mutants (3 of 3) passed, with the same five survivors as before the change.
- Electrical passed 13 of 13 items, port buffers included.
- Slack passed 34 of 36 items, with setup +7.1 ps at SS. Hold failed at FF in both modes by 2.8 ps, at one endpoint of 41,120 (below).
- Levels failed at first, because the tile's whole run (tile_9) was made on the slave before the change. The tile is tested through the top's bench, so its record names every RTL file. The tile's whole run, repeated from 21:26 to 01:09 (``tile_10_signoff.txt``), gave SIGNOFF PASS with 27 checks, and levels then passed.
- Grid passed 7 of 7. The run that holds lvs, macros, crossings, parasitics, corners, clocks, sdc, constrained and exceptions was still in its shift-mode timing sessions at landing, so those have no verdict on top_24.
- The deck's run was stopped twice with no item judged: once by the project's memory guard while it cut its windows, and once by hand at about 80 s a window, at which pace it would have ended after the session. The tile's run of the same deck notes that it judges a sample of windows (36 of the tile's 168), which was seen only after the stop. The power and drop run was stopped by the memory guard after 37 minutes. Routing, equiv and gatesim were not run.

The hold miss
-------------

Sign-off reads -2.83 ps on the scan hop from ``u_bank_00.bank_addr[7]`` (QN) to the SI pin of ``u_slope_2.hold_data[8]``, in both modes at FF. The chain's stitching joins a register of bank 0, in the north half, to one of the slope reader's, in the south half, through three buffers (``rebuffer2853``, ``rebuffer2854``, ``hold61528``). The flow's final report read +9.5 ps as its worst hold, and a scratch session of the layout tool with the fast corner alone and the flow's own fast SPEF reads +11.2 ps on this path (tools/logs/top_24_hold.txt).

.. list-table::
   :header-rows: 1

   * - At FF (ps)
     - Flow's parasitics
     - Sign-off
   * - launch clock at ``u_bank_00.bank_addr[7]``
     - 485.8
     - 521.6
   * - capture clock at ``u_slope_2.hold_data[8]``
     - 571.9
     - 624.5
   * - capture minus launch
     - 86.1
     - 102.9
   * - clock reconvergence credit
     - 18.7
     - 20.3
   * - data path, clock to SI
     - 90.9
     - 92.1
   * - slack
     - +11.2
     - -2.8

The loads on the clock buffers are within 2 fF of each other in the two reports, while each long stage of the trees is slower at sign-off, for example 42.1 ps against 34.3 ps from ``clock_trunk_3`` to ``clock_branch``. The difference therefore lies in the wires' resistance, which the flow's extraction gives lower than sign-off's on the long clock wires. (Corrected in runs/top_25.rst: the two extractions give those wires the same resistance, and differ in where they put the capacitance along them.) It grows with the length of tree that the two clocks do not share. The capture path here runs the south tree to the slope registers, with 58 ps in one stage, so this hop, the latest capture against an early launch, loses 14 ps between the flow and sign-off. The ECO's hold margin of 10 ps does not cover that.

Under the flow's parasitics at FF, 402 endpoints have less than 15 ps of hold and 3,487 less than 20 ps, and all but 2 and 5 of them are scan inputs (a scratch census of the final database). A margin of 20 ps on every scan input would therefore add some 3,500 buffers. The miss grows with the unshared clock path, so a margin that follows the difference between capture and launch latency would touch far fewer.

A repair has to add about 3 ps and a margin on this SI pin, or a margin that follows the unshared length of the clock paths in the ECO's hold repair. Either changes the routed layout, after which slack, the layout checks and DRC must run again. That did not fit in this session, so the miss stands open in signoff/pending.
