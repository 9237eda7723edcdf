Floorplan, clocking and power grid
==================================

SEASPRAY-CGR is laid out in two levels. The tile (``seaspray_tile``) is hardened once and placed sixteen times, and the top (``seaspray_top``) places the sixteen tiles, the 21 SRAM macros and its own logic. Every size below is derived from the synthesized netlists, and the flow derives the same numbers again in ``flow/seaspray_tile/floorplan.tcl`` and ``flow/seaspray_top/floorplan.tcl`` each time it runs, so a change of the RTL moves the floorplan with it. The figures quoted here are those of the runs recorded in ``runs/``.

The tile
--------

Size
~~~~

Synthesis at the slow corner gives 50,410 cells with 13,526 flops and 7,883 um2 of cells. The layout flow swaps every DFFHQNx1 for an SDFHx1, which is 1.35 um wide against 1.08 um, so the scan netlist holds 8,869 um2. We size the core at 58% of that, which gives 15,292 um2.

The height is chosen for the top, not for the tile. A slot holds a bank, the gap for its wrapper and a tile side by side, so a short tile makes five slots wide, and a tall tile pushes row 0 up against the keep-out's clearance. The table gives the top's outline for a few heights.

.. list-table::
   :header-rows: 1

   * - Tile rows
     - Tile (um)
     - Outline (um)
     - Area (mm2)
     - Set by
   * - 312
     - 181.5 x 84.24
     - 1143 x 915
     - 1.05
     - width of the slots
   * - 380
     - 149.0 x 102.60
     - 981 x 785
     - 0.77
     - width of the slots
   * - 428
     - 132.4 x 115.56
     - 898 x 718
     - 0.64
     - width of the slots
   * - 460
     - 123.1 x 124.20
     - 943 x 755
     - 0.71
     - keep-out clearance
   * - 500
     - 113.3 x 135.00
     - 1012 x 810
     - 0.82
     - keep-out clearance

We take 428 rows (115.56 um), close to where the two bounds meet. The tile is 2,451 sites wide, so it measures 132.354 x 115.560 um. Note that this is about twice the area the architecture estimated (84 x 95 um), because the tile came out at 50,400 cells against the 24,000 of the estimate.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - ``bank_rd_*``, ``bank_wr_*``, in the middle 84 um where the bank sits
     - M4
   * - north
     - ``halo_n_*`` (the previous band)
     - M3
   * - south
     - ``halo_s_*`` (the next band) and ``halo_out_*``
     - M3
   * - east
     - ``tap_*``, ``stall``, ``step_*``, ``rhs_*``, ``dot_*``, ``clk``, ``rst_n``, scan and test
     - M4

``halo_out_*`` goes to both neighbours, so one of the two routes crosses the tile. We put it on the south edge, where it meets the next band's ``halo_n_*`` directly, and the northbound copy has 600 ps of its cycle for the 116 um.

The north and south pins keep 0.1 um clear of each M5 strap pair. Every rail meets the straps in a stack of vias whose M3 pads reach past these edges, and a pin over one of them is a short that the router cannot clear.

Port budgets
~~~~~~~~~~~~

The tile's inputs come from registers at the hub, in the neighbour tile or behind the bank, and its outputs go to registers at the top. We budget the wire across the array into the port delays. A repeated route at the slow corner costs about 38 ps per 100 um, and the hub lies up to 644 um (Manhattan) from a tile's east edge, as derived for the top below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Made of
   * - ``tap_*``, ``stall``, ``step_*``, ``rhs_*``, ``rst_n`` in
     - 350
     - hub register clock to output (50), 644 um of repeated wire (245), repeaters' own delay (55)
   * - ``bank_rd_*`` in
     - 300
     - SRAM access 218 with its 10% derate (240), wrapper multiplexer (30), 30 um of wire
   * - ``bank_wr_*`` out
     - 150
     - wrapper multiplexer (40), SRAM setup 50 with derate (55), wire and margin
   * - ``halo_n_*``, ``halo_s_*`` in
     - 400
     - the sender's share of the cycle; the receiver keeps 600 for the wire and its register
   * - ``halo_out_*`` out
     - 600
     - the receiver's share, wire included
   * - ``dot_*`` out
     - 350
     - the same 644 um to the step unit
   * - ``scan_in*`` in, ``scan_out*`` out
     - 250
     - chain hops to top registers

All inputs are driven by BUFx2 (RVT) and all outputs carry 10 fF, as at the top. The hub inputs are caught in boundary registers inside the tile (``stall`` goes through one inverter to the clock gates), so a large budget costs the tile little. Budgets count from the mean clock arrival at the tile's registers (``at_mean_arrival``).

Grid and routing
~~~~~~~~~~~~~~~~

Signals route on M2 to M5. The rails are M1 and M2 (0.018 um, on every row), joined to M5 straps of 0.12 um, one VDD and one VSS strap every 4.32 um. The M5 straps are the tile's supply pins, and the top's M6 straps cross every one of them.

The top
-------

Slots
~~~~~

A slot is a bank (16.72 x 84.0 um), a 16 um gap and a tile, 165.07 x 115.56 um in all. The gap holds the bank wrapper's hold register and multiplexers. It is 16 um wide because rows narrower than about 14 um beside a macro get no tap and are dropped, and we want the wrapper's cells next to the bank. The bank is centred on the slot's height and mirrored so that its pins (all on one edge, M4) face the tile: MY beside an upright tile, R180 beside a flipped one.

The four slope macros fill two slots at the west edge, two to a slot, both with their pins facing the slot's middle, where the ingress and the slope wrappers sit. Their region reaches from those slots up to the top of the spine, because in the slots alone they spilled into the margin beside the west macros, whose wires could leave only over the macros (run top_8). Between slot columns the channels are 12 um, with no rows, for routing only.

Outline
~~~~~~~

The keep-out is a square of 6% of the outline centred at (W/3, H/3). With W = 1.25 H its side is sqrt(0.06 x 1.25) H = 0.2739 H, so its south edge lies at 0.1964 H and its west edge at 0.2238 W. Three bounds follow, with 12 um margins and clearances:

* five slots and four channels: W = 2 x 12 + 5 x 165.07 + 4 x 12 = 897.4 um
* row 0, its margin and its clearance below the keep-out: H = (12 + 115.56 + 12) / 0.1964 = 710.6 um, so W = 888.3 um
* column 0 clear of the keep-out's west edge: W = (12 + 165.07 + 12) / 0.2238 = 844.8 um

The first binds. H is rounded up to steps of 1.08 um so that W = 1.25 H falls on the site grid, which gives 897.75 x 718.20 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (um)
   * - outline
     - 897.75 x 718.20
   * - keep-out
     - (200.88, 140.94) to (397.60, 337.77), side 196.7
   * - slot rows (south edge)
     - 12.00, 139.56, 463.08, 590.64
   * - spine
     - 267.12 to 451.08
   * - hub box
     - (474.60, 302.12) to (594.60, 422.12)
   * - longest hub to tile route
     - 643.8 (Manhattan)

Rows 0 and 1 are stacked from the south edge and rows 2 and 3 from the north edge, so the spine between rows 1 and 2 takes the height that the keep-out's clearance adds. Row 0 ends at 127.56 um, 13.4 um below the keep-out. Row 2 starts 125 um above it. The keep-out has a placement blockage and routing blockages on M1 to M6, and the rows stop 1.08 um short of it so that the nearest cells keep whole rails. Only M7 and the M8 and M9 mesh cross it.

Bands
~~~~~

Bands go to slots in a serpentine, so every band's neighbours are one slot away. A tile is flipped (MX) where its previous band lies south of it or its next band north, so that ``halo_n_*`` faces the previous band.

.. list-table::
   :header-rows: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
     - Column 4
   * - 3
     - band 1 (MX)
     - band 2
     - band 5 (MX)
     - band 6
     - band 7
   * - 2
     - band 0 (MX)
     - band 3
     - band 4 (MX)
     - band 9
     - band 8
   * - 1
     - slope macros 2, 3
     - keep-out
     - keep-out
     - band 10
     - band 11
   * - 0
     - slope macros 0, 1
     - band 15
     - band 14
     - band 13
     - band 12

Hub
~~~

The hub (sequencer, broadcast, step unit with the reduction and divider, weight memory, bank bridge and the slope reader's output register) sits in a 120 um box in the spine, east of the keep-out. The flow searches the spine for the point whose farthest tile control edge is nearest, which is 643.8 um away, and centres the box and the weight memory there. Soft placement blockages keep the placer's cells 4 um off the weight memory's pin edge and 1.5 um off its other edges; in run top_9 they did not lower the router's violations at its edges, and the wires that climb to M5 and M6 right at the pin edge are the likelier cause (runs/top_9.rst). The slope reader's ``rhs_`` register belongs to the hub because the ``rhs_`` bus goes to every tile as the broadcast does, while the rest of the reader stays by the slope macros. Each bank wrapper is held in its own slot and the estimate staging at the east end of the spine. These regions are groups of cells by name, and the placement script puts the cells back into them after each repair, because resized and rebuilt cells leave their group. Repair's new buffers go by where they stand: repair gives them their driver's group, and the detailed placer then pulled them into its region, off the way between the units (run top_7); left in no group, those put inside a fence were pushed out of it, and in run top_22 the hold chains into the slope reader's registers filled the 12 um margin west of the slope fence to 90%, where 64 of the router's 77 violations stayed. Before each legalization every repair buffer therefore joins the group of the fence that holds its place, or none outside the fences. With that rule (run top_23) the margin holds 50 to 61% at global route, the placed setup slack went from -112.9 to +18.4 ps and the first detailed route ended with no violation.

Each band's x copy (``band_x``) joins its bank wrapper's region, beside the tile's write data pins, because the tile drives it late in its cycle. In run top_7 the placer had put both copies of band 15 near the east edge, 915 um from the tile. The estimate copy after it (``est_x``) holds a point on the spine's middle line, midway along the way from the wrapper to the estimate staging, so that each of its two cycles covers half the way.

Pins
~~~~

The slope stream is on the west edge, on its stretch beside the spine, where the way east is open. Spread over the whole edge, its wires crowded the 12 um margin and the channel between the stacked slope macros (run top_7). The estimate stream is on the east edge beside the spine, and AHB-Lite, clocks, resets, frame control and test are on the south edge. All pins are on M4 and M5. The south pins keep 0.5 um clear of the grid's M5 strap pairs, which run down to the die's edge (run top_9; in top_8 pins beside a strap left three shorts with VSS).

Clocking
--------

``clk`` (1.0 ns) and ``hclk`` (4.0 ns) are asynchronous. Every crossing is a handshake with its data held stable, so the constraints bound each crossing to one ``clk`` period (``set_max_delay -ignore_clock_latency``) and drop hold, and the two resets enter synchronizers with the same bound. Uncertainty is 30 ps for setup and 8 ps for hold on ``clk``, 120 and 8 ps on ``hclk``, and both levels carry 5% derates early and late on cells and nets, and 10% on the SRAMs, whose views are typical only.

The routed tile's tree has a mean insertion delay of 253 ps at the slow corner with 19 ps of skew between its registers (sign-off in tile_3). Estimated at the clock tree stage it read 293 ps with 9 ps of skew in tile_2, and it reached the clock gates 218 ps before the registers. The tile's timing models carry that tree, and the top's tree must be balanced to it, with the SRAM clock pins taken off the macro tree and hung on the register tree. Until the top's tree is built, its timing is read with ideal clocks against the models.

The top's ``clk`` tree is planned from the floorplan. A trunk runs from the ``clk`` pin on the south edge along the edge to the middle column's channel and up it to a branch point, which divides it so that both halves are equally long from there. Each half has an H-tree over the five column junctions, in the channel between its two tile rows, and a buffer beside each tile's clock pin takes the clock from its column's junction. Every other sink goes to the nearest junction: the registers in groups by junction and unit region, each under a root at its middle that the tree builder fills in below, and each SRAM clock pin on a buffer of its own. Pads then bring all of them to one arrival, with the tiles' registers counted the tile's insertion delay (274 ps from its slow view at the pin's slew) after the tile's clock pin. Across the compute domain the spread is 49.6 ps at the slow corner and 68.0 ps at the fast one, which ``flow/checks/clock_skew.tcl`` measures and holds to 100 ps (run top_6). The clock reaches the tiles' pins about 530 ps in and the registers about 800 ps in, at the slow corner. ``hclk`` has the tree builder's own tree.

In functional mode ``scan_en`` and ``test_mode`` are held low. At the top the chains' hops reach across the array, so in this mode setup is not checked at the flops' SI pins, at the tiles' ``scan_in`` pins and at the ``scan_out`` ports, which carry only shift data (the library's SI checks do not depend on SE). Hold stays checked there. In shift mode both pins are held high and both clocks run at 10 ns, which times the chains in full.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - rails, 0.018 um on every row
     - rails, 0.018 um on every row
   * - M5
     - straps 0.12 um, pitch 4.32 um, supply pins
     - straps 0.12 um, pitch 5.4 um, also over each SRAM
   * - M6
     -
     - straps 0.288 um, pitch 7.2 um, and 3.6 um over each tile, joined to the tiles' M5 pins
   * - M7
     -
     - straps 0.544 um, pitch 14.4 um, and 7.2 um over each tile
   * - M8, M9
     -
     - mesh 1.6 um, pitch 12.6 um, supply pins on M9

We assume a flip-chip bump array over the block with 16 um pads on a 50.4 um grid for each rail, the VDD and VSS grids offset by 25.2 um in both directions, every pad landing on an M9 strap of its own net. The drop analysis is fed at points 4 um apart on each M9 strap under a pad (``make bumps-top`` writes them for sign-off). The top keeps 2% of the supply for its own drop and the tile 1%. The tile's abstract gives its supply pins as the M5 straps alone, since the top lands on nothing else and a drop analysis at the top puts a block's whole current on the lowest layer of its supply pin.

Each tile draws 36 mA, and sign-off's drop analysis puts that current on one node of the tile's pins, near its centre. With the top's pitches over the tiles that node read 18 mV on top_21 while the cells beside the tiles read 11 mV at most. Each tile therefore has a grid of its own with half the top's M6 and M7 pitches, in line with the top's straps. Halving those pitches over the whole die took tracks from the slope stream's wires and missed setup at the ingress by 24 ps (run top_26), so the channels between the tiles keep the wider pitches.

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between M8 and M9 0.114 um, because the default arrays break the via spacing and GDS wire rules of the kit. M8 and M9 get resistances of 8.4 and 8.9 mohm per square in the flow, since the platform gives them none.

Placement
---------

Both levels are placed with timing at the slow corner, after a first placement that gives the flops their places for the scan chains. Repair builds trees for ``scan_en`` and, in the tile, for ``test_mode``, which drives the test enable of the five clock gates, with their case analysis lifted for the time. In the tile every input gets a buffer at its port before repair, and at the top a fanout bound of 24 makes it build trees for stall and the bank address, which reach some 4,000 pins. After setup repair, spare slack goes back to leakage, and where SLVT cells still pass 27% of the cells, those with the most slack return to their LVT twins, so the bound of 28% holds.

At the top, the stall, the weight and tap broadcast and the ``rhs_`` bus each leave one register at the hub for all sixteen tiles, and get planned trees before the timing-driven placement. From a root beside the register, a trunk runs to the middle column's channel and along it to each half, where a bus runs along the channel between the half's two tile rows with a junction at each column channel east of the tiles. Each junction drives the next one and, through a drop, both tiles of its column. The buffers are held at their points while the rest is placed, are kept from repair, and route on M5 to M7, the stall's in wires of twice the width. M5 is for the drops, which descend to the tiles' pins on M4: with M6 and M7 alone the detailed router found more nets than tracks there and did not close (run top_22). The buses and trunks of the 269 trees share a band of 60 um over the tiles, which leave M6 and M7 free. The stall's loads in the bank wrappers get a second tree of their own. A register copy for each half would shorten the stall's path by about 40 ps, but needs a change of the RTL (run top_5).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - SLVT
     - Utilization
     - WNS (ps)
     - TNS (ns)
   * - tile, placed
     - 56,360
     - 5.9%
     - 62%
     - +47.4
     - 0
   * - tile, clock tree
     - 63,461
     - 4.8%
     - 66%
     - +7.8
     - 0
   * - top, placed
     - 89,127
     - 20.9%
     - 45% (with macros)
     - -321.7
     - -108.4
   * - top, clock tree
     -
     -
     - 46% (with macros)
     - -270.1
     - -196.0

The routed tile meets setup by 23 ps and hold by 8 ps at sign-off (runs/tile_3.rst). It routes on M2 to M5 with the global router's full capacity and no overflow, and its views for the top are written from the routed layout with its extracted parasitics, one corner a session.

The top misses by far. Its worst paths are single-cycle paths across the array: the bank bridge's 16 to 1 read, the bridge's write data into the far banks, the slope reader's two halves, and the partial sums into the first adder stage. They need a register stage in the RTL or a proven multicycle, which the floorplan cannot replace. The stall and the broadcast meet at every tile (run top_5), and ``runs/`` keeps their per-tile slacks.

Scan
----

Synthesis leaves DFFHQNx1 as the only flop, and after the floorplan a script makes each one an SDFHx1 of the same threshold flavour, with SE on ``scan_en``. After a first global placement the flops are stitched by location, in a serpentine over bands of rows, and cut into runs: two equal chains in the tile. At the top the RTL joins the tiles' 32 chains to the ``clk`` ports (specification, Scan and clock gating), and the top's own ``clk`` flops follow the last tile chain of ports 0 to 12 in runs that bring each chain near the mean; the ``hclk`` flops make chain 15. The layout leaves the tiles' scan pins as the RTL has them, so the netlist's tile connections match the RTL's. No chain mixes the clocks, and a synchronizer's first stage is moved off the end of a chain. SDFHx1 has only an inverted output, so the chains invert between flops.

Checks
------

``flow/checks/check_layout.tcl`` reads a placed DEF and the flow's settings and fails on any of these:

* settings: top routing layer, tile utilization of 58%, number of chains
* utilization between the floorplan's figure and 75% of the free core, and SLVT cells at most 28% of the cells
* every port on its edge, and no pin or supply shape above the level's top layer
* every flop an SDFHx1 on exactly one chain from ``scan_in[n]`` to ``scan_out[n]``, no chain mixing clocks or ending on a synchronizer's first stage, and chains of one clock balanced
* at the top: the 1.25 aspect, the keep-out free of cells, rows and M1 to M6 supply shapes and covered by its blockages, every bank mirrored beside its tile, the serpentine and the ``halo_n_`` side, channels of at most 12 um, and the hub east of the keep-out

``make check-tile`` and ``make check-top`` run it. A check that cannot read its layout or views fails.
