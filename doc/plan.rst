SEASPRAY-CGR specification
==========================

SEASPRAY-CGR is the tomographic reconstructor of the adaptive-optics real-time controller. Every frame it reads the x and y slopes of six guide-star wavefront sensors and estimates three turbulence layers, each a 32 x 32 grid, by eight iterations of conjugate gradient on the regularized normal equations. The solve is warm-started from the previous frame's solution. The block is a hard macro in ASAP7, closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The top level (``seaspray_top``) holds the sequencer, the weight broadcast, the AHB-Lite slave with the configuration and status registers, the bank bridge, the dot-product reduction, the step-size divider, the slope ingress and reader, the estimate output and all 21 SRAM macros. Sixteen identical tiles (``seaspray_tile``, instances ``u_tile_00`` to ``u_tile_15``) each own one band of two grid rows and do the arithmetic on it. All tiles run in lockstep under one control stream from the sequencer.

The ports and registers are in the Interface document. This page gives the arithmetic, the memories, the schedule, the stall and reset rules, the floorplan and the clocking. The reference model (``model/``) implements the arithmetic below bit for bit and is the judge of every result.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Fraction bits
     - Notes
   * - vectors x, r, p, q, b
     - 24, two's complement
     - 20
     - range [-8, 8)
   * - kernel and stencil weights K, R, slope weights w
     - 18
     - 16
     - range [-2, 2)
   * - broadcast tap weight W = K + R
     - 19
     - 16
     - exact sum
   * - slopes
     - 16
     - 12
     - range [-8, 8)
   * - step sizes alpha, beta
     - 24
     - 20
     - quotient, truncated toward zero
   * - dot products p.q and r.r
     - 64
     - 40
     - exact

Products are accumulated exactly. A result is written back once, rounded to nearest with ties to even, and saturated to the 24-bit range. We call this ``rs24(v, n)``: the exact integer ``v`` divided by ``2**n``, rounded to nearest even, then clamped to [-2**23, 2**23 - 1]. Every vector value is also masked by the pupil bit of its own point, so a vector is zero outside the pupil.

The solve
---------

Grid points are (l, y, x) with layer l in 0..2 and row and column y, x in 0..31. Tile k owns rows 2k and 2k+1 of all three layers. Values outside the grid read as zero.

Operator
~~~~~~~~

The operator is held as a tap program of 75 words in the weight memory. Tap j names a source layer m_j, a row offset dy_j and a column offset dx_j (both in -2..2), and three kernel weights K_j(0), K_j(1), K_j(2), one for each output layer. The stencil R(l, dy, dx) for dy and dx in -1..1 is held in nine further words. For output layer l the broadcast weight of tap j is

    W_j(l) = K_j(l) + R(l, dy_j, dx_j)   if m_j = l and |dy_j| <= 1 and |dx_j| <= 1
    W_j(l) = K_j(l)                      otherwise

and the operator applied to a vector v is

    acc(l, y, x) = sum over j = 0..74 of W_j(l) * v(m_j, y + dy_j, x + dx_j)       (exact, 36 fraction bits)
    (A v)(l, y, x) = pupil(l, y, x) ? rs24(acc, 16) : 0

A program that lists each (m, dy, dx) once is the operator of the architecture (nine 5 x 5 layer-to-layer kernels plus the diagonal stencils). The hardware does not check the program.

Right-hand side
~~~~~~~~~~~~~~~

Sensor g (0..5) has a 26 x 26 map of x slopes sx_g and one of y slopes sy_g. Its slope word for layer l gives the weight w(g, l) and an integer shift (oy, ox), each in -32..31. With a = y - oy and c = x - ox, the sensor's Fried-geometry sum at a point is the exact integer

    S_g(l, y, x) = sx(a, c-1) - sx(a, c) + sx(a-1, c-1) - sx(a-1, c)
                 + sy(a-1, c) + sy(a-1, c-1) - sy(a, c) - sy(a, c-1)

where the shift is the one of layer l and slopes outside the 26 x 26 map are zero. Then

    b(l, y, x) = pupil(l, y, x) ? rs24( sum over g of w(g, l) * S_g(l, y, x), 8 ) : 0

The sum has 28 fraction bits and fits in 40 bits. It is rounded once, after all six sensors.

One frame
~~~~~~~~~

The steps below define every value that is rounded and every step size. ``div`` is the step-size division.

1. ``b`` from the slopes, as above.
2. Starting pass. ``x0 = pupil ? x : 0``, where x is the bank's x field, or zero for the first frame after ``rst_n``. ``acc = A-sum of x0`` and ``r0 = pupil ? rs24(b * 2**16 - acc, 16) : 0``. Then ``p0 = r0`` and ``rr = sum of r0 * r0``. The pass writes x0, r0, p0 and a zero q back.
3. For i = 1 to 8, with (alpha_0, beta_0) = (0, 0):

   * update, for every point: ``x_i = rs24(x * 2**20 + alpha_{i-1} * p, 20)``, ``r_i = rs24(r * 2**20 - alpha_{i-1} * q, 20)``, ``p_i = rs24(r_i * 2**20 + beta_{i-1} * p, 20)``, all masked by the pupil;
   * ``q_i = A p_i`` and ``pq = sum of p_i * q_i``;
   * ``alpha_i = div(rr, pq)``;
   * for i < 8: ``r' = rs24(r_i * 2**20 - alpha_i * q_i, 20)``, ``rr' = sum of r' * r'``, ``beta_i = div(rr', rr)``, ``rr = rr'``.

   With (0, 0) the first update leaves x, r and p unchanged, because p0 equals r0.
4. Output: ``x_out = rs24(x_8 * 2**20 + alpha_8 * p_8, 20)``, masked by the pupil, is written to the bank's x field and sent on the estimate stream.

The value r' of step 3 equals the r_{i+1} that the next update computes, because both come from the same operands.

Step-size division
~~~~~~~~~~~~~~~~~~

``div(n, d)`` is zero when n or d is zero. Otherwise it is ``n * 2**20 / d`` truncated toward zero and clamped to [-2**23, 2**23 - 1]. A clamped result sets the sticky event STEP_SATURATED. Note that n is never negative, because it is a sum of squares.

Dot products
~~~~~~~~~~~~

Each product of two 24-bit vectors has 40 fraction bits, and 3,072 of them fit in 60 bits, so the 64-bit sums never wrap and their order does not matter. Each tile accumulates its 192 points and the top adds the 16 partial sums.

Memories
--------

All 21 macros sit at the top behind wrappers. Only the wrappers instantiate macros. The project has its own simulation models of the three macros, because the kit's fakeram model ORs written data into the old word and the fakeregfile model has the wrong ports. In our models a read returns the old word on a cycle that also writes, and the read data holds while the macro is not enabled.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Clocks
   * - ``u_bank_00`` .. ``u_bank_15``
     - fakeram_256x128
     - band k's 192 points, one a row
     - ``clk``
   * - ``u_slope_0`` .. ``u_slope_3``
     - fakeram7_256x256
     - slope frames; half h is macros 2h (even words) and 2h+1 (odd words)
     - ``clk``
   * - ``u_weights``
     - fakeregfile_128x64
     - tap program, stencils, slope words
     - read ``clk``, write ``hclk``

Bank rows
~~~~~~~~~

Point (l, y, x) lives in bank ``y div 2`` at row ``64 l + 32 (y mod 2) + x``. Rows 192 to 255 are not used by a frame and may be used by software.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - x
   * - 47:24
     - r
   * - 71:48
     - p
   * - 95:72
     - q
   * - 119:96
     - b
   * - 120
     - pupil
   * - 127:121
     - reserved; a frame writes back what it read

The banks have no write mask, so every write of part of a row is a read followed by a write of the merged row. A frame writes b in the right-hand side, and x, r, p and q after each operator pass. The pupil bit is written only over AHB-Lite.

Weight memory
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
     - Bits
   * - 0 .. 74
     - tap j
     - 17:0 K_j(0), 35:18 K_j(1), 53:36 K_j(2), 56:54 dx_j + 2, 59:57 dy_j + 2, 61:60 m_j, 63:62 zero
   * - 80 .. 88
     - stencil, word 80 + 3 (dy + 1) + (dx + 1)
     - 17:0 R(0, dy, dx), 35:18 R(1, dy, dx), 53:36 R(2, dy, dx)
   * - 96 .. 113
     - slope word of layer l and sensor g, word 96 + 6 l + g
     - 17:0 w(g, l), 23:18 oy, 29:24 ox (both signed)

The other words are not read. Offsets of 5 to 7 and a layer of 3 are reserved and give undefined results. At the start of a frame the sequencer copies the nine stencil words into hub registers, so the broadcast path reads one word a cycle and adds the stencil without a second read.

Slope buffer
~~~~~~~~~~~~

A frame is 8,112 slopes in 2,028 beats of four, stored as 507 words of 16 slopes. Word n holds slopes 16 n to 16 n + 15 of the frame in stream order, slope i of the word in bits 16 i + 15 : 16 i. Even words are in the half's first macro at address n div 2, odd words in its second. Any 13 consecutive slopes lie in two consecutive words, one in each macro, so the reader gets them in one cycle.

Schedule
--------

Control stream
~~~~~~~~~~~~~~

Every cycle the sequencer reads one word of the weight memory, selects the weight of the current output layer, adds the stencil where it applies, and registers the 19-bit weight with the tap's control in the broadcast register. Each tile captures it in a register at its boundary. The banks share one address, ``ce`` and ``we``, issued by the sequencer, and every tile reads and writes its own bank in the same cycle. The sequencer also sends each tile the step sizes (``step_``) and collects its partial dot products (``dot_``).

Right-hand side pass
~~~~~~~~~~~~~~~~~~~~

The right-hand side runs layer by layer, with the sensor as the inner loop, one pass per layer and sensor (18 passes). In a pass the slope reader sends the sensor's 26 rows of each axis as three beats a row on the 208-bit slope bus (``rhs_``). A beat is read and shifted into place by the slope macros, registered there, and registered again at the hub, from where the bus reaches the tiles. Beat ``block`` of row a carries 13 slopes already shifted to the grid columns: slope j is s(a, 12 block + j - ox - 1), or zero outside the map. It is tagged with ``rhs_row = a + oy + 1``. Tile k takes the beats whose ``rhs_row - 2k`` is 0, 1 or 2, which are the three slope rows its two grid rows need, and adds them into 64 exact sums of S. At the end of the pass the lanes multiply each S by w(g, l), broadcast on the weight bus, and add it into the tile's 64 exact 40-bit sums, which persist over the six sensors of a layer. After the last sensor the tile reads each row, rounds b, and writes the row back.

Operator pass
~~~~~~~~~~~~~

Each tile takes groups of ``LANES`` adjacent points of one row of one output layer, and all lanes apply the same tap in the same cycle. The column group is the outer loop, so the six output rows (two rows, three layers) of one column group run before the next, and the operand window slides along the columns. At four lanes the window holds 3 layers x 6 rows (two own, two from each neighbour) x 12 columns of 24 bits: eight columns in use and four loading.

While a group runs, the tile reads the points of the next columns from its bank, applies the pending update (or, in the starting pass, masks x), places the result in its window and sends it to both neighbours over the halo ports. The neighbours place it in their own windows. When a group's sums are complete, the tile reads each of its points again, applies the same update, and writes x, r, p and the new q in one write, adding p.q into its partial sum. That is three bank accesses a point. A point's 75 taps take 75 cycles, so the pass takes 2 x 3 x ceil(32 / LANES) x 75 cycles plus the pipeline's fill.

Update and output passes
~~~~~~~~~~~~~~~~~~~~~~~~

The update pass after the first barrier reads every row once, computes r' and adds r'.r' into the partial sum. It writes nothing. The output pass reads every row, computes x_out, writes it back and sends it to the estimate staging register, one row every four cycles while the stream is ready. The row reaches the staging register two cycles after the write, through two band registers for each tile.

Cycle budget
~~~~~~~~~~~~

An iteration is measured from the start of one operator pass to the start of the next. A frame is measured at the ports, from the rising edge of ``clk`` that samples ``frame_start`` to the one that samples ``frame_done``. Figures are cycles from the schedule above. The limits are 16,000 / LANES an iteration and 160,000 / LANES a frame, the latter on the frame as measured at the ports. FRAME_CYCLES counts from the cycle in which the sequencer takes the start, so it reads three cycles less (39,051 for the 39,054 of the testbench's workload run).

.. list-table::
   :header-rows: 1

   * - Phase
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - right-hand side, 18 passes of about 181
     - 3,258
     - 3,218
     - 3,198
   * - starting pass and its barrier
     - 4,993
     - 3,643
     - 3,193
   * - iterations 1 to 7: operator (+15), two barriers (23 each), update pass (202)
     - 5,213 each
     - 3,863 each
     - 3,413 each
   * - iteration 8: operator and first barrier
     - 4,988
     - 3,638
     - 3,188
   * - output, 768 beats
     - 782
     - 782
     - 782
   * - frame
     - 50,512
     - 38,322
     - 34,252
   * - limit: iteration, frame
     - 5,333, 53,333
     - 4,000, 40,000
     - 3,200, 32,000

Five lanes misses both limits with groups of one row, and would need groups that span both rows and a faster right-hand side. We build four lanes. The frame limit holds for a frame whose slopes are complete at ``frame_start``. A frame's 2,028 beats take about 16,200 cycles to arrive at the slope link's word rate, so the next frame arrives while the current one runs.

Barriers
~~~~~~~~

Both reductions are barriers. From the last partial sum leaving a tile to the new step size arriving at every tile's input the specification allows 34 cycles. We plan 23: two to the hub (a band register for each tile, then the reduction's input register), three for the adder tree (two carry-save stages, from 16 rows to 6 and from 6 to 2, then the carry-propagate add), two for normalization and the overflow check, at most twelve in the radix-4 divider, one to register the step and three to reach the tiles, the last through a band register for each tile. The sequencer measures it every frame (register BARRIER_CYCLES), and an assertion in the RTL fails above 34.

The reduction takes the partial sums from the band registers one cycle after ``step_go``, so the tiles must hold them until then. They do, because the sequencer issues ``step_go`` only after the last product of the pass, and a top-level assertion checks it.

Stall
-----

A stall is raised when the bank bridge needs the bank port, when the slope reader would read a word that the ingress has not written, or when the estimate output has no room for another row. Each source gives one cycle of notice. The sequencer registers their OR once, at the hub, and that register (``stall``) drives every tile's clock gates and the sequencer's own in the next cycle, through wire and buffers only. While it is high no tile or sequencer register changes. The slope reader, some 450 um from the hub, makes its own copy of the register from the same requests (``slope_stall``) and uses it for itself, the slope wrappers and the ingress. Both are reset alike and equal in every cycle.

On the first cycle of a stall each macro wrapper holds the read data of the access that the tile would have taken, and returns it until the stall ends. The macro port is free during the stall, which is when the bridge uses the banks and the ingress writes the slope macros. An access that the sequencer presents during a stall is carried out in the cycle after the stall ends, so no access is lost or repeated.

Frames
------

A frame's slopes arrive in sensor, axis, row, column order, four a beat, and ``slope_last`` marks its last beat. The ingress fills one half of the slope buffer and moves to the other after the frame. A half is empty, filling, complete, or in use by a running frame, and is freed when that frame's right-hand side is done. The ingress holds ``slope_ready`` low while the half it must fill next is not empty. It also holds it low while the running frame's right-hand side reads the half that is filling, because the ingress writes a word only in a cycle in which the reader leaves the macro's port free. That happens when a frame starts before its slopes are complete, and it lasts at most the reads of one pass, 156 cycles (26 rows of each axis, three beats a row).

* A ``slope_last`` on beat 2,028 ends the frame normally.
* A ``slope_last`` before beat 2,028 ends the frame short. The partly filled word is written with zeros in its missing slopes, the half is complete, the reader returns zero for its unwritten words, and SLOPE_LAST_EARLY is set. One bad frame costs only that frame.
* A frame without ``slope_last`` on beat 2,028 is complete at beat 2,028. Later beats are dropped up to and including the next ``slope_last``, and SLOPE_LAST_LATE is set. The dropped beats set no further event.
* After ``rst_n`` the ingress drops beats up to and including the next ``slope_last``, so it starts on a frame boundary. These beats set no event.

A ``frame_start`` pulse starts the oldest frame that has begun to arrive (a filling or complete half not yet started). While a frame runs or the write grant is held, one ``frame_start`` is held and acted on when the frame ends or the grant is released. A second one while one is held is dropped and sets START_OVERRUN. A ``frame_start`` that finds no frame begun, when it is acted on, is dropped, gives no ``frame_done`` and sets START_DISCARDED. A frame that starts before its slopes are complete stalls on the slope buffer and gives the same result. ``frame_done`` pulses for one cycle after the last estimate beat is accepted.

The sequencer takes a ``frame_start`` two cycles after it samples it, and a held one two cycles after ``frame_done``, or later while a stall freezes the sequencer. Until then the start reads as START_PENDING, also when nothing will hold it, and a ``frame_start`` sampled in that time is dropped and sets START_OVERRUN. For example, with two frames buffered and no grant, ``frame_start`` high in two consecutive cycles starts one frame and sets START_OVERRUN, while a gap of one low cycle gives a held start. During a stall the sequencer's events are set when the stall ends, so a second start while the running frame waits for slopes sets START_OVERRUN only then (and START_DISCARDED likewise).

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks everything but the AHB-Lite slave and the weight memory's write side, which run on ``hclk`` (250 MHz, asynchronous). Each reset is synchronized in its own domain by two registers and then distributed through pipeline registers, and every register that holds control state has a synchronous reset. Data registers, and the pipeline registers that copy a register with a reset every cycle, have none. ``rst_n`` and ``hresetn`` must be held low for at least 16 cycles of their own clock.

Configuration reaches ``clk`` through request and acknowledge handshakes with the data held stable, and status returns the same way. Writes to the weight memory and to the banks need the write grant, which the ``clk`` side gives only while no frame runs. While the grant is held ``frame_start`` is held. Reads of the banks are allowed at any time, through the bridge and a stall. Each handshake recovers when either domain is reset alone. The Interface document gives the outcome of every access that meets a reset.

A reset of the compute domain must not corrupt the banks. The synchronized reset first blocks every write in the bank wrappers, one cycle before the sequencer's and the tiles' registers are reset, and the block is released only after the last register has left reset. The pupil bits and the reserved bits survive, and the next frame starts from x equal to zero.

Scan and clock gating
---------------------

Every register is a scan flip-flop (SDFHx1, whose QN output inverts the chain). Clock gates are ICGx1 behind the ``seaspray_clock_gate`` wrapper, with the test enable driven by ``scan_en`` or ``test_mode``. The tile has two chains of 6,763 flops. The top has 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``. Its RTL joins the tiles' chains to the ports: ``scan_in[n]`` for n from 0 to 12 enters both chains of tile n, one after the other; ``scan_in[13]`` enters both chains of tile 13 and the first of tile 14; ``scan_in[14]`` enters the second chain of tile 14 and both of tile 15. The layout stitches the top's own ``clk`` registers after the last tile chain of ports 0 to 12, so that those chains come near the length of ports 13 and 14 (three tile chains, 20,289 flops), and drives the ``scan_out`` ports, which the RTL ties low. No chain mixes the clocks or ends on a synchronizer's first stage. In ``test_mode`` the reset synchronizers are bypassed so that the resets are controlled from their ports. The bypass is built from two kit cells (INVx1 and AO22x1) behind the ``seaspray_reset_bypass`` wrapper, as the clock gate is, so that synthesis keeps it apart and case analysis on ``test_mode`` cuts the path from the reset port in the functional mode.

Top-level units
---------------

The top's logic is split into the units below, one module each, plus small wrappers. The frozen units stop while ``stall`` is high; the others keep running, which is what lets them raise and clear a stall. Any pulse that a frozen unit sends to a running one is taken only in a cycle where ``stall`` is low.

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Function
   * - ``seaspray_sequencer``
     - ``clk``, frozen
     - frame state machine, pass and tap program walk, bank address, ``ce`` and ``we``, weight memory read address, step and dot control, the ``stall`` register, cycle counters
   * - ``seaspray_broadcast``
     - ``clk``, frozen
     - stencil registers, weight select and stencil add, the broadcast register
   * - ``seaspray_slope_reader``
     - ``clk``, frozen
     - reads the running frame's half and drives the ``rhs_`` bus
   * - ``seaspray_step``
     - ``clk``, frozen
     - registers the 16 partial sums, adds them in three stages, holds rr, and runs the radix-4 divider
   * - ``seaspray_slope_ingress``
     - ``clk``
     - beats to words, frame boundaries, the two halves and ``slope_ready``
   * - ``seaspray_estimate_out``
     - ``clk``
     - 16-value staging register, beat buffer, ``est_`` stream and ``frame_done``
   * - ``seaspray_bank_bridge``
     - ``clk``
     - bank reads and read-modify-write for AHB-Lite, in stalls
   * - ``seaspray_control``
     - ``clk``
     - write grant, sticky events, status and counters for AHB-Lite, the ``clk`` ends of the handshakes
   * - ``seaspray_ahb_slave``
     - ``hclk``
     - AHB-Lite protocol, registers, weight memory write port, the ``hclk`` ends of the handshakes
   * - ``seaspray_bank_ram``, ``seaspray_slope_ram``, ``seaspray_weight_ram``
     - ``clk`` (weights: both)
     - macro wrappers with the port multiplexer, the stall hold register and the reset write block; the bank wrapper also holds the bank port's own stage, and the slope wrapper the reader's data stage
   * - ``seaspray_reset_sync``, ``seaspray_reset_bypass``, ``seaspray_sync``, ``seaspray_clock_gate``
     -
     - reset synchronizer, its test-mode bypass, two-register synchronizer, clock gate

Bank port
~~~~~~~~~

The sequencer drives one address, ``ce`` and ``we`` to all 16 bank wrappers, and tile k drives the write data of bank k. The last stage of the sequencer's bank access sits in every wrapper, beside its macro: the sequencer sends the value that the stage takes at the next edge, and keeps a copy of ``stall`` (``bank_stall``) for this alone. The bridge's access is registered in the wrappers in the same way and carried out a cycle after the bridge presents it. While ``stall`` is low a wrapper passes the sequencer's access with ``ce`` and ``we``. While ``stall`` is high it passes the bridge's access instead, in the cycles where the bridge has registered one for this bank, and no access otherwise.

A bridge read takes one stalled cycle. In the next cycle the wrapper captures the word of the row that the bridge asked for, and the bridge takes it from there a cycle later, so no read data cross the die in the cycle of the read. A bridge write keeps the port for two stalled cycles: the row is read, and in the next cycle the wrapper writes it back with the bridge's word merged in.

The hold register follows the macro's read data on every edge where it is empty, so on the first edge of a stall it takes the data of the access before, and it keeps them while full. While the hold register is full the tile sees its contents, and it empties on the first edge where ``stall`` is low. So ``stall`` reaches a wrapper only at the hold register's flag and the gate of the sequencer's ``ce`` and ``we``. Writes from either side are blocked while the wrapper's copy of the reset write block is high. The weight memory's read port belongs to the sequencer alone, and its enable is taken only while ``stall`` is low, so its output holds through a stall.

Reset pipeline
~~~~~~~~~~~~~~

``rst_n`` is synchronized by two registers. Their output resets the hub's reset register on the next edge, and that register resets every unit of the top and, through one more register inside each tile, the tiles. The same output sets the write block, which every bank wrapper registers beside its macro, so the block acts on the same edge as the hub's reset register, a cycle before any unit is reset. At the wrappers the block is released three cycles after the hub's reset register, so it covers the tiles' own stage.
