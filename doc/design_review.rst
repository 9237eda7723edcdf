Design review
=============

The plan was reviewed before any RTL was written, against the requirements alone, by working concrete cases through it. Each row below is a fault that a case showed, with the fix that the specification now carries and the test or run that covers it. Rows R-1 to R-5 come from a second reading of the plan. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A window of six whole rows of three layers is 13,824 flops (about 5,000 um2), more than a tile of 84 x 80 um holds at 58%.
     - serious
     - The column group is the outer loop and the window slides along the columns: 3 layers x 6 rows x 12 columns, 5,184 flops at four lanes. The tile is sized from its first synthesis.
     - flop count of the tile's first synthesis and its placed utilization (runs/)
   * - DR-2
     - The banks have no write mask, so writing q alone zeroes x, r, p, b and the pupil bit of the row.
     - serious
     - The q write-back reads the row again, applies the same update and writes x, r, p and q together, keeping b, the pupil bit and the reserved bits.
     - ``workload``: three frames compared bit for bit, then pupil bits read back unchanged
   * - DR-3
     - A bank read over AHB-Lite in the middle of a pass makes one bank return another row than its tile expects, and the tile spreads the wrong p to its neighbours.
     - serious
     - The bridge takes the bank port only during a stall. On the first stall cycle each wrapper holds the read data, and the tile takes it when the stall ends.
     - ``stalls``: bank reads of every bank at random cycles of every phase, results bit-exact
   * - DR-4
     - An AHB-Lite write that clears a pupil bit between a tile's read and write-back of that row is acknowledged and then lost.
     - serious
     - Bank writes need the write grant, which is given only while no frame runs. A write without it gets ERROR.
     - ``bank_access``: a write during a frame (ERROR, row unchanged) and with the grant while idle (data read back)
   * - DR-5
     - The idle flag reaches ``hclk`` late, so a weight write can land after ``frame_start`` has begun reading the weights, and the frame mixes two weight sets.
     - serious
     - A write grant from the ``clk`` side, requested by handshake and held off while a frame runs. A ``frame_start`` is held while the grant is held.
     - ``weights``: ``frame_start`` in several cycles around the grant release, result equal to the old or the new weights' expectation
   * - DR-6
     - Without a frame marker, ``rst_n`` in the middle of a frame makes the ingress take a middle beat as beat 0, and every later frame mixes two frames.
     - serious
     - ``slope_last`` marks each frame's last beat. After ``rst_n`` the ingress drops beats up to the next ``slope_last``. A misplaced ``slope_last`` sets an event and realigns.
     - ``reset_compute``: reset in mid-stream, next frame bit-exact; ``slope_last``: early and late markers
   * - DR-7
     - A frame started on its first beat cannot finish before about 51,700 cycles.
     - serious
     - The frame limit applies to a frame whose slopes are complete at ``frame_start``. An early start stalls on the slope buffer and gives the same result.
     - ``workload``: ``FIGURE frame_cycles``; ``stalls``: a frame started before its slopes are complete, bit-exact
   * - DR-8
     - Sizing the outline by five slots puts the keep-out's south edge at 83.5 um, inside row 0.
     - serious
     - The keep-out's south edge lies at 0.196 H, so the height is set by row 0 and its margins below the keep-out.
     - floorplan check in CI: keep-out free of cells and M1 to M6 shapes, tiles outside it
   * - DR-9
     - Each right-hand side pass covers one sensor, and neither a lane nor the 24-bit b field can keep the exact sum across six passes without a second rounding.
     - serious
     - Layer outer, sensor inner, with 64 exact 40-bit sums per tile kept over the six passes and b rounded once.
     - ``workload``: bit-exact with slope and weight values for which a second rounding changes b
   * - DR-10
     - At five lanes, groups of one row give 3,435 cycles an iteration against 3,200.
     - minor at four lanes
     - We build four lanes. The budget at three to five lanes is in the specification, and five lanes would need two-row groups and a faster right-hand side.
     - ``workload``: ``FIGURE iteration_cycles`` times lanes at most 16,000; barrier at most 34 cycles by assertion and register
   * - DR-11
     - The centre tap of a diagonal kernel needs K and R, which would take two reads of the single read port in one cycle.
     - minor
     - The nine stencil words are copied into hub registers at the start of a frame.
     - ``workload``: every stencil weight nonzero, bit-exact
   * - DR-12
     - The hub-to-tile routes reach about 410 um, not 330 um.
     - minor
     - The hub stays east of the keep-out. Flat timing reports the stall and weight slack at each tile instance with its route length.
     - per-instance report of the stall and broadcast paths (runs/)
   * - R-1
     - A link error ends a frame early. The reader waits for words that will never be written, every tile freezes, and only ``rst_n`` recovers.
     - serious
     - An early ``slope_last`` completes the half, pads the partial word with zeros, and the reader returns zero for unwritten words. SLOPE_LAST_EARLY is set.
     - ``slope_last``: early marker on beat 1,000, the frame ends and the next frame is bit-exact
   * - R-2
     - A reset that reaches the tile's write data and the sequencer's write enable in different cycles can write a zero row and lose a pupil bit.
     - serious
     - The synchronized reset blocks every bank write first and releases the block after every register has left reset.
     - ``reset_compute``: resets at several phases of the write-back, pupil bits read back unchanged
   * - R-3
     - After software clears a pupil bit the bank still holds the old x there, and the starting pass spreads it to the neighbours.
     - serious
     - The starting pass masks x with the current pupil bit as it reads it, and writes the masked value back.
     - ``pupil_change``: pupil changed between frames, bit-exact
   * - R-4
     - A ``frame_start`` with no frame in the buffer had no defined outcome, and the first frame after a reset causes one.
     - serious
     - Such a start is dropped, gives no ``frame_done`` and sets START_DISCARDED.
     - ``frame_control``: first start after reset with no frame begun
   * - R-5
     - The estimate order was not defined, and the natural raster order does not fit the shared bank address.
     - serious
     - The Interface document defines the order: bank row by bank row, four beats a row, banks 4j to 4j+3 in beat j with the lowest in bits 23:0.
     - every bit-exact run compares beats in that order
