Top run 4: pipeline registers on the top's own cross-die paths
==============================================================

The placement of run 2 missed the clock by 584 ps at 3,084 endpoints. We timed every failing endpoint of that placement and grouped them by register. Apart from the stall and the broadcast to the tiles, which the architecture fixes as one register at the hub, most of the misses were paths that cross the die in one cycle with logic at one end: the stall selecting the bridge's 128-bit row into the far banks, the bridge's 16-to-1 selection of the banks' rows, the slope wrappers' hold selection into the reader and the reader's shift logic into the ``rhs_`` register at the hub, the step sizes from the sequencer to the tiles, the tiles' partial sums into an adder tree that also missed on its own, and the tiles' x fields into the estimate staging at the east edge. The reset synchronizer's test-mode bypass had been merged into the write block, so case analysis on ``test_mode`` no longer cut ``rst_n`` from the banks' ``we_in``.

The fix puts a register at the start of each crossing, as the specification now describes (Bank port, Barriers, Stall, Reset pipeline, Scan and clock gating). The bank wrappers hold the last stage of the sequencer's bank access, the bridge's access and a copy of the write block, and the bridge merges and returns one word through them. The slope wrappers hold the reader's data stage, and a beat register by the slope macros feeds the ``rhs_`` register. Band registers at the top carry the step sizes out, and the partial sums and x fields back. The reduction adds in two carry-save stages and one carry-propagate add, where it had two four-input adds. The bypass is two kit cells behind its own wrapper.

Two changes took load off the stall net. The hold registers of the bank and slope wrappers now follow the read data while empty and keep it while full, so stall no longer drives their enables (2,048 bits in the banks alone), and the slope reader makes its own copy of the stall register. The stall and broadcast slack at the tiles improved with them, from -346 and -271 ps at worst to -150 and -60 ps, although no stage was added there.

Cycle figures, from the bench on the RTL (``signoff run signoff/seaspray_top.toml --only lock,design,bench``, test=workload and test=traffic). The wait states before were taken from the same testbench on the RTL of the previous commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - frame cycles (limit 40,000 at four lanes)
     - 39,002
     - 39,054
   * - iteration cycles (limit 4,000)
     - 3,917
     - 3,921
   * - BARRIER_CYCLES (limit 34)
     - 19
     - 22
   * - ``hclk`` wait states of an idle bank read, write
     - 5 to 6, 7
     - 6 to 7, 7

Placement at the slow corner with ideal clocks, from ``make place-top`` with four layout threads (run 2 used eight), and the synthesis before it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - WNS (ps)
     - -584.1
     - -276.0
   * - TNS (ns)
     - -338.3
     - -3.0
   * - failing endpoints
     - 3,084
     - 85
   * - hold, ideal clock (ps)
     - +5.1
     - -0.3
   * - cells by synthesis, registers
     - 45,139, 10,068
     - 48,995, 14,909
   * - placed cells (without taps and macros)
     - 96,083
     - 95,309
   * - SLVT share
     - 22.1%
     - 10.2%
   * - density overflow of the placer
     - 0.087
     - 0.094

Failing endpoints by group, count and worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 2
     - Run 4
   * - bank macro pins (``u_bank_NN.u_macro``)
     - 760, -508.5
     - none
   * - bank wrappers' port stage (``bridge_turn``, ``bridge_word_index``)
     -
     - 4, -72.5
   * - bridge read-back (``u_bridge.row_data``, ``access_rdata``)
     - 160, -390.7
     - 7, -276.0
   * - slope hold and reader data (``u_slope_N.hold_data``, ``u_reader.data_words``, ``beat_data``)
     - 275, -584.1
     - 12, -102.2
   * - reader into the hub (``u_reader.rhs_*``)
     - 218, -329.7
     - none
   * - step sizes (``u_tile_NN/step_*``, ``band_alpha``)
     - 171, -351.1
     - 2, -26.0
   * - reduction (``u_step.u_reduce``, ``band_dot``)
     - 210, -350.7
     - 1, -73.6
   * - estimate (``u_estimate.staging``, ``band_x``)
     - 95, -301.5
     - 19, -122.4
   * - bank hold registers
     - 85, -97.2
     - none
   * - stall, tap and ``rhs_`` at the tiles
     - 896, -345.7
     - 25, -150.5
   * - broadcast register inputs
     - 10, -153.8
     - 4, -41.1
   * - divider
     - 75, -243.1
     - 10, -14.6
   * - slope ingress
     - 120, -130.4
     - 1, -1.4
   * - sequencer counters, tiles' ``rst_n``
     - 9, -97.1
     - none

The worst paths of run 4 (``reports/place_setup.txt``)::

    u_bridge.access_rdata[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.73 1221.68 -275.95 (VIOLATED)
    u_tile_07/stall (seaspray_tile)       504.59  655.08 -150.49 (VIOLATED)
    band_x[380]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  929.32 1051.72 -122.40 (VIOLATED)
    u_reader.beat_data[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.70 1047.86 -102.17 (VIOLATED)

What is left of our groups are register-to-register crossings. The bridge's worst read-back path from ``u_bank_15`` takes 1.1 ns for about 680 um, because a buffer of that net is held in the wrapper's slot region after repair has planned it elsewhere. The placer puts both band registers of the x field next to the estimate staging, so the first of them still receives the tile's late output across the die. The reader's beat stage misses by 102 ps on the select of the running half, which fans out to 512 multiplexers.

Buffers that repair adds to a net join the group of the net's driver, and detailed placement then pulls them into that unit's region, away from where repair put them. This showed on nets driven from the hub and from the bank wrappers in each draw we looked at, and in one draw cost 2.6 ns on the x field. A scratch copy of the placement script that takes such buffers out of the groups before detailed placement (not committed) gave -189 instead of -322 ps on an earlier netlist, and -163 ps with TNS -5.2 ns instead of -276 ps and -3.0 ns on the final one, so the gain is real but mixed with the spread between draws.

The assertion that the tiles hold their partial sums until the reduction takes them was seen to fail once, in a scratch copy whose sequencer issued ``step_go`` one cycle before the sums were final (STEP_TAP less one): the workload run stopped on ``partial_sums_held`` at 121.0 us. With ``step_go`` two cycles early the estimates went wrong and the assertion stayed silent, because the sums then change after the reduction has taken them, which the bench's comparison catches.

No constraint had to change. Not run: the clock tree, routing and any sign-off check beyond the bench. The divider's own radix-4 step, which is not a crossing, still misses by 15 ps.
