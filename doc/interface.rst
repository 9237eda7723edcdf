SEASPRAY-CGR interface
======================

The block has two clock domains. The compute side runs on ``clk`` and carries the slope and estimate streams and the frame control. The AHB-Lite slave runs on ``hclk`` and gives software the weight memory, the banks and the registers. All ports are on the south edge except the slope stream (west) and the estimate stream (east).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - compute reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, which may be asserted asynchronously
   * - ``slope_valid``, ``slope_ready``
     - in, out
     - 1, 1
     - ``clk``
     - slope stream handshake
   * - ``slope_data``
     - in
     - 64
     - ``clk``
     - four slopes, the first in bits 15:0
   * - ``slope_last``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``est_valid``, ``est_ready``
     - out, in
     - 1, 1
     - ``clk``
     - estimate stream handshake
   * - ``est_data``
     - out
     - 96
     - ``clk``
     - four estimates, the first in bits 23:0
   * - ``est_last``
     - out
     - 1
     - ``clk``
     - last beat of a frame (beat 767)
   * - ``frame_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse that starts a frame
   * - ``frame_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse after the last estimate beat is accepted
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hready``, ``hwdata``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 1, 1, 32
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains; chains 0 to 14 on ``clk``, chain 15 on ``hclk``; ports 0 to 14 enter the tiles' chains as the specification's section Scan and clock gating gives

Streams
-------

Both streams transfer a beat on a rising edge of ``clk`` where valid and ready are both high. A sender may not withdraw valid or change the data of a beat until it is taken.

The slope stream carries a frame as 2,028 beats in sensor, axis, row, column order. Slope n = ((2 g + axis) 26 + row) 26 + column of sensor g is slope n mod 4 of beat n div 4, in bits 16 (n mod 4) + 15 : 16 (n mod 4). Slopes are 16-bit two's complement with 12 fraction bits. Axis 0 is x and axis 1 is y.

The estimate stream carries a frame as 768 beats. Beat 4 a + j, for bank row a in 0..191 and j in 0..3, carries the x estimates of banks 4 j to 4 j + 3 at row a, with bank 4 j in bits 23:0. Row a holds the point (l, y, x) = (a div 64, 2 k + (a div 32) mod 2, a mod 32) of bank k. The estimates are 24-bit two's complement with 20 fraction bits. For example beat 0 carries columns 0 of rows 0, 2, 4 and 6 of layer 0, and beat 4 carries column 1 of the same rows.

Frame control
-------------

``frame_start`` and ``frame_done`` are one-cycle pulses. The rules for starts that arrive while a frame runs, while the grant is held, twice, or with no frame in the buffer are in the specification (Frames). ``frame_done`` follows the handshake of the beat with ``est_last`` by one cycle.

AHB-Lite slave
--------------

The slave decodes ``haddr[16:0]`` and ignores the higher bits. It supports word transfers only. Every transfer with ``hsize`` other than 2, with ``haddr[1:0]`` not zero, or to an address not listed below gets an ERROR response. ``hburst``, ``hprot`` and ``hmastlock`` are ignored. IDLE and BUSY transfers get a zero-wait OKAY. ERROR is the two-cycle response of the protocol. Register and weight memory transfers have no wait states, except in the first 13 cycles of ``hclk`` after ``hresetn`` (Resets). Bank transfers and writes to EVENTS cross to ``clk`` and hold ``hreadyout`` low until the ``clk`` side has answered.

On the ``clk`` side the bank bridge answers five cycles after it takes a bank command. A read asks for the bank port, reads the row in one stalled cycle, has the bank wrapper register the word in the next cycle and brings it to the hub in the cycle after. A write reads the row and writes it back with the word merged in, in two stalled cycles, and answers at the same time as a read. The bridge does not wait for other stalls, so this holds during a frame as well. The slave sends a status poll in every free slot of the crossing, and a poll's handshake takes 8 cycles of ``hclk``. A bank access therefore first waits for the poll in flight to end, for up to 7 cycles, and then takes 5 to 7 cycles for its own handshake, so it holds ``hreadyout`` low for 5 to 14 cycles of ``hclk``, read or write, during a frame too.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00000
     - ID
     - RO
     - 0x5343_0100 + LANES
   * - 0x00004
     - CONTROL
     - RW
     - bit 0 GRANT_REQUEST: 1 asks for the write grant, 0 releases it
   * - 0x00008
     - STATUS
     - RO
     - bit 0 GRANT, bit 1 BUSY (a frame runs), bit 2 START_PENDING, bit 3 COMPUTE_RESET (the ``clk`` side is in reset), bit 4 WARM (the banks hold a solution for the warm start: set at the ``frame_done`` of the first frame after ``rst_n``, cleared by ``rst_n``, and left alone by bank writes of x)
   * - 0x0000C
     - EVENTS
     - RW1C
     - sticky events: bit 0 STEP_SATURATED, bit 1 SLOPE_LAST_EARLY, bit 2 SLOPE_LAST_LATE, bit 3 START_DISCARDED, bit 4 START_OVERRUN
   * - 0x00010
     - FRAME_COUNT
     - RO
     - frames completed since ``rst_n``
   * - 0x00014
     - FRAME_CYCLES
     - RO
     - cycles of ``clk`` of the last completed frame, counted from the cycle in which the sequencer took its start, three less than the frame measured at the ports (specification, Cycle budget)
   * - 0x00018
     - ITERATION_CYCLES
     - RO
     - the longest iteration of the last completed frame, from the start of one operator pass to the start of the next
   * - 0x0001C
     - BARRIER_CYCLES
     - RO
     - the longest barrier of the last completed frame, from the last partial sum leaving a tile to the step size at every tile
   * - 0x00800 + 8 w
     - WEIGHT[w] low
     - WO
     - bits 31:0 of weight memory word w (w in 0..127)
   * - 0x00804 + 8 w
     - WEIGHT[w] high
     - WO
     - bits 63:32 of weight memory word w
   * - 0x10000 + 0x1000 k + 16 a + 4 i
     - BANK[k][a] word i
     - RW
     - bits 32 i + 31 : 32 i of row a of bank k

Register fields not listed read as zero and ignore writes. A write to an RO register is ignored and gets OKAY. Reads of the weight memory return zero with OKAY. The status registers are copies of the ``clk`` side's values and lag them by a few ``hclk`` cycles. STATUS.GRANT rises some cycles after GRANT_REQUEST is written to 1 and the sequencer is idle, and falls after it is written to 0. Software polls it.

Shared resources and their outcomes
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - bank read over AHB-Lite during a frame
     - allowed; the bridge takes the bank port in a stall and the frame's result is unchanged
   * - bank or weight memory write without the grant
     - ERROR, and nothing is written
   * - bank or weight memory write with the grant
     - OKAY; a bank write reads the row, merges the word and writes the row
   * - GRANT_REQUEST while a frame runs
     - the grant is given when the frame ends, before any held ``frame_start`` is acted on
   * - ``frame_start`` while the grant is held
     - held (one only) until the grant is released
   * - ``frame_start`` while a frame runs
     - held (one only) until the frame ends
   * - second ``frame_start`` while one is held
     - dropped, START_OVERRUN set
   * - ``frame_start`` when no frame has begun to arrive
     - dropped when acted on, START_DISCARDED set, no ``frame_done``
   * - ``slope_last`` before beat 2,028, or not on beat 2,028
     - as in the specification (Frames); SLOPE_LAST_EARLY or SLOPE_LAST_LATE set
   * - two AHB-Lite writes to one bank row, or a bank read and a write
     - carried out in the order of the bus
   * - EVENTS write while a new event arrives
     - the write takes effect on the ``clk`` side during its wait states and clears the bits written as 1; an event of such a bit that arrives before then is cleared with it, and one that arrives later stays set

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` low
     - the frame in progress is lost, and so are frames complete in the slope buffer and not yet started; ``slope_ready``, ``est_valid`` and ``frame_done`` are low; ``frame_start`` is ignored; the grant is withdrawn and, while GRANT_REQUEST is still 1, given again when the reset ends, so a ``frame_start`` after the reset is held; events and counters are cleared; STATUS.COMPUTE_RESET reads 1; the banks keep their contents except a write that was in flight, which is dropped whole
   * - AHB-Lite access to a bank, the weight memory or EVENTS while the ``clk`` side is in reset
     - ERROR; an access already waiting when ``rst_n`` falls also ends with ERROR
   * - after ``rst_n`` rises
     - ``slope_ready`` and ``frame_start`` are honoured from the 8th cycle of ``clk``, and before it ``slope_ready`` may already be high and a ``frame_start`` may be ignored or acted on; the first start takes the first frame that arrives after the reset, and it starts from x equal to zero; the ingress drops beats up to and including the next ``slope_last``; accesses to the ``clk`` side get ERROR until STATUS.COMPUTE_RESET reads 0
   * - ``hresetn`` low
     - CONTROL is cleared and the grant is released; STATUS, EVENTS and the counters keep the ``clk`` side's values; a transfer in its data phase when ``hresetn`` falls may still be carried out in the next three cycles of ``hclk``, at the address it gave and with whatever ``hwdata`` then holds, and nothing else is written; a bank access in flight on the ``clk`` side is completed there and its result dropped; the slave answers OKAY with ``hreadyout`` high
   * - after ``hresetn`` rises
     - the first transfer is honoured, also one whose address phase is sampled on the first rising edge of ``hclk`` with ``hresetn`` high; a transfer that begins before the first status poll after the reset has returned waits for it, so a register or weight memory transfer ends at most 13 cycles of ``hclk`` after that edge (12 wait states with ``clk`` at 1.0 GHz and ``hclk`` at 250 MHz), while a bank transfer or EVENTS write takes its usual wait after the poll in flight; from then on the status registers read the ``clk`` side's values
