Tillite-MVR specification
=========================

Tillite-MVR refines the motion estimator's block vectors into per-pixel vectors for the
720p 120 Hz frame-rate converter. For every 8x8 block of the interpolated frame it takes
the block's own vector and the vectors of its four neighbours, tries them on the two
source frames at three levels (4x4 quadrants, 2x2 sub-blocks and single pixels) and sends
one vector and one pass flag per pixel to the interpolator. It is one flat hardened block,
``tillite_mvr``, in IHP SG13G2, clocked at 117.5 MHz (8.51 ns), with eight two-port window
SRAMs, two single-port vector SRAMs and a standard-cell count that is settled below.

The ports and registers are specified in the interface document, *Tillite-MVR interface*.
This document is the plan: function, storage, schedule, clocks, resets, test and floorplan.

Function
--------

Coordinates
~~~~~~~~~~~

Frames are processed in blocks of 8x8 pixels, in raster order. The frame size is set in
blocks, ``W`` blocks wide (1 to 160) and ``H`` blocks high (2 to 90). Within a block,
pixel ``(y, x)`` has row ``y`` and column ``x``, both 0 to 7. Pixel coordinates outside
0 to 7 are used for the borders that the 3x3 errors need.

A vector ``v = (vx, vy)`` has a 7-bit horizontal and a 6-bit vertical component in two's
complement, limited to -32..+32 and -16..+16. It displaces the previous frame by
``dp = -floor(v/2)`` and the next frame by ``dn = ceil(v/2)`` in each axis, so that
``dn - dp = v``. For ``v = 3`` the previous frame moves by -1 and the next by +2; for
``v = -3`` by +2 and -1. In the RTL, ``dp = -(v >>> 1)`` and ``dn = (v + 1) >>> 1``.

The absolute difference of vector ``v`` at block pixel ``(y, x)`` is

``d_v(y, x) = | P(8r + y + dp_y, 8c + x + dp_x) - N(8r + y + dn_y, 8c + x + dn_x) |``

where ``P`` and ``N`` are the previous and next frames' luma and ``(r, c)`` is the block.
Frame columns outside ``0 .. 8W-1`` are replaced by the nearest edge column (the read
path clamps them). Frame lines outside the frame are replaced by the upstream, which
repeats the top and bottom lines into the window (see `Window store`_).

Candidate vectors
~~~~~~~~~~~~~~~~~

Each block has five block-level vectors: its own ``B`` and its neighbours' ``N`` (row
``r-1``), ``S`` (row ``r+1``), ``W`` (column ``c-1``) and ``E`` (column ``c+1``). A
neighbour outside the frame is replaced by ``B``. Every candidate at every level is one
of these five.

Level 1: quadrants
~~~~~~~~~~~~~~~~~~

The block has four 4x4 quadrants ``(qy, qx)``. Each quadrant chooses among three
candidates, in this order: its parent ``B``, its vertical neighbour (``N`` for ``qy = 0``,
``S`` for ``qy = 1``) and its horizontal neighbour (``W`` for ``qx = 0``, ``E`` for
``qx = 1``). The error of a candidate is the sum of ``d_v`` over the quadrant's 16
pixels. The lowest error wins, and equal errors go to the earlier candidate in the
order, so the parent wins every tie. The winner is ``Q(qy, qx)``.

Level 2: sub-blocks
~~~~~~~~~~~~~~~~~~~

The block has sixteen 2x2 sub-blocks ``(sy, sx)``, 0 to 3 each, inside quadrant
``(sy/2, sx/2)``. A sub-block's candidates, in order, are its parent ``Q(sy/2, sx/2)``,
its vertical neighbour and its horizontal neighbour. The neighbours are the level-1
regions on the sub-block's outer sides, that is the sides that face away from its own
quadrant's centre:

- vertical: for even ``sy``, the region above (``N`` if ``sy = 0``, else ``Q(0, sx/2)``);
  for odd ``sy``, the region below (``S`` if ``sy = 3``, else ``Q(1, sx/2)``);
- horizontal: for even ``sx``, the region to the left (``W`` if ``sx = 0``, else
  ``Q(sy/2, 0)``); for odd ``sx``, the region to the right (``E`` if ``sx = 3``, else
  ``Q(sy/2, 1)``).

The error is the sum of ``d_v`` over the sub-block's four pixels, and ties go to the
earlier candidate. The winner is ``R(sy, sx)``. Because every candidate is one of the
five block vectors, level 2 needs no new reads: it uses the 2x2 sums that level 1 made.

Level 3: pixels
~~~~~~~~~~~~~~~

Pixel ``(y, x)`` lies in sub-block ``(y/2, x/2)``. Its vector ``m`` is the
component-wise median of three vectors: its parent ``R(y/2, x/2)``, its vertical
neighbour (for even ``y`` the sub-block above, or ``N`` on row 0; for odd ``y`` the
sub-block below, or ``S`` on row 7) and its horizontal neighbour (for even ``x`` the
sub-block to the left, or ``W`` on column 0; for odd ``x`` the sub-block to the right, or
``E`` on column 7).

For example, with ``B = (4, 0)``, ``N = (10, 6)``, ``W = (-6, 6)`` and ``B`` winning
sub-block (0, 0), pixel (0, 0) takes ``median(4, 10, -6) = 4`` and
``median(0, 6, 6) = 6``, so ``m = (4, 6)``.

The 3x3 match error of a vector at a pixel is the sum of ``d_v`` over the pixel and its
eight neighbours (block coordinates -1 to 8 occur at the block edge). The pixel keeps
``m`` and sets its pass flag when ``err_m(y, x) <= err_B(y, x)``. Otherwise it takes
``B`` and clears the flag. A median equal to ``B`` therefore always passes.

Streams
-------

West luma stream
~~~~~~~~~~~~~~~~

A beat carries eight pixels of one window line of one strip (``luma_data[8k+7:8k]`` is
pixel ``k``, left to right). For each block row ``r`` the upstream sends ``W + 3``
strips, left to right. Strip ``s`` of row ``r`` covers frame columns ``8s`` to ``8s+7``
and carries the 40-line window of the row, frame lines ``8r-16`` to ``8r+23``, with lines
outside the frame replaced by the nearest frame line. A strip has 80 beats: window lines
0 to 39 of the previous frame, then lines 0 to 39 of the next frame.

The last three strips of a row (``s = W .. W+2``) are padding. Their pixels are never
used, and the loader accepts and drops them. They exist so that every block ``c`` of a
row has a strip ``c + 3`` whose arrival starts it, at the same pace as the rest of the row
(see `Latency`_). Without them the last four blocks of a row would all become ready at the
end of strip ``W - 1`` and the last one would leave about 390 cycles after its input.

The tag says where a beat belongs. ``luma_tag[7]`` is 0 for the previous frame and 1 for
the next. ``luma_tag[6]`` marks the first beat of a frame (row 0, strip 0, previous
frame, line 0). On every other beat ``luma_tag[5:0]`` is the window line, 0 to 39. On the
frame-start beat the line is 0 by definition, and ``luma_tag[0]`` carries the frame
parity instead (``luma_tag[5:1]`` is zero). The parity toggles from frame to frame and
matches ``bvec_data[15]`` of the same frame.

West vector stream
~~~~~~~~~~~~~~~~~~

One beat per block, in raster order. ``bvec_data[6:0]`` is ``vx``, ``bvec_data[12:7]``
is ``vy``, ``bvec_data[13]`` marks the first block of a row, ``bvec_data[14]`` the first
block of a frame and ``bvec_data[15]`` is the frame parity. A component outside
-32..+32 or -16..+16 is saturated to the nearest limit, and the sticky status bit
``SAT`` is set. Codes such as +63 or -64 horizontally would otherwise reach strip
``c + 4``, which the loader may be writing.

After a core reset or a set of ``ENABLE``, the first luma beat of a frame may be offered
only once that frame's first vector beat has been taken, and the vector stream leads the
luma by less than two frames. Within a frame either stream may run ahead, paced by its
ready. (The vector input locks in the cycle after it takes its frame-start beat; a luma
frame start taken in that cycle is dropped, and the loader then locks two frames later,
on frame ``k+2``'s luma with frame ``k``'s vectors.) Block ``(r, c)``
cannot start before the vector of ``(r+1, c)`` has arrived (on the last row, that of
``(r, c+1)``, or its own for the last block).
The vector store accepts at most two rows beyond the row being processed.

East stream
~~~~~~~~~~~

Sixteen beats per block, blocks in raster order. Beat ``b`` carries pixels
``(b/2, 4(b mod 2) + k)`` for ``k = 0..3``. Pixel ``k`` occupies
``pvec_data[14k+13:14k]``: bits 6:0 are ``vx``, bits 12:7 ``vy`` and bit 13 the pass flag.

Window store
------------

Each of the eight window SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) holds one quarter of one
frame's window. The window is 40 lines by 96 pixels, a ring of 12 strips. A 32-bit word
is a 2x2 tile: bits 7:0, 15:8, 23:16 and 31:24 are pixels (0,0), (0,1), (1,0) and (1,1)
of the tile. Window line ``l`` and ring column ``u`` (0 to 95) lie in tile row ``l/2`` and
tile column ``u/2``. The tile goes to bank ``2 (tile_row mod 2) + (tile_col mod 2)`` at
address ``(tile_row / 2) * 24 + tile_col / 2``, so a bank holds 240 tiles at addresses 0
to 239. One read of a frame's four banks returns any 4x4-pixel square whose top-left
corner has even coordinates, which covers every 3x3 patch and every 3x3 or aligned 4x4
step of the schedule.

Stored strips are numbered in stream order across rows and frames, padding strips left
out. Strip number ``n`` lives in slot ``n mod 12`` (ring columns ``8 (n mod 12)`` to
``8 (n mod 12) + 7``). Both the loader and the read path start at slot 0 after reset.

Block ``c`` reads strips ``c-3`` to ``c+3`` that exist, because ``|dp|, |dn| <= 16``
and the 3x3 border adds one pixel, and the even alignment of a read adds at most one
more. The vertical extent is window lines 6 to 35 (block rows -1 to 8 are window lines 15
to 24, and ``|dp_y|, |dn_y| <= 8``).

A slot is released when the last block that reads its strip has issued its last read.
Strip ``s`` of a row is last read by block ``min(s + 3, W - 1)``. The loader writes a strip
only into a released slot, so a read and a write never meet on one word, and the macro's
missing collision logic does not matter. At the end of a row the last block holds at most
four strips, and the next row's first strips load into the free slots while it runs.

The loader registers every beat at the port before it decodes the tag, since the beat
arrives 3.8 ns into the cycle, and ``luma_ready`` is a register output. It pairs window
lines ``2k`` and ``2k+1``. It holds line ``2k``, and when line ``2k+1`` arrives it writes
the four tiles of the pair over the next two cycles: tiles 0 and 1 in the first cycle (one
to each bank of tile row parity ``k mod 2``), tiles 2 and 3 in the second. It takes one
beat every cycle. ``luma_ready`` is low while the next beat to be counted opens a stored
strip and no slot is free, so such a beat either waits in the port register or is not
taken until a slot is free.

Vector store
------------

The two vector SRAMs (RM_IHPSG13_1P_512x16_c2_bm_bist) hold four block rows. A running
row count ``q`` continues across frame boundaries and selects the SRAM (``q mod 2``) and
the row slot inside it (``(q / 2) mod 2``); entry ``c`` of a row lies at address
``160 * slot + c``. Counting within the frame instead would put row 0 of the next frame
on top of live rows whenever ``H`` is odd. Bits 12:0 of an entry are the saturated
vector.

Row ``q`` may be written once row ``q - 2`` is the row being processed, so the store holds
north, current, south and the row being written. A block reads ``N`` and ``S`` from one
SRAM and ``E`` from the other; ``B`` and ``W`` are the previous block's ``E`` and ``B``.
Vector beats are also registered at the port. The registered beat moves on when the store
has room for its row and its SRAM is not being read, and the port takes a new beat only if
the store will still have room after the registered one. A read and a write never meet on one entry, since
the written row is never one of the three being read.

Per-block schedule
------------------

The window read is the limiting resource: eight tiles a cycle, one 4x4 square per frame.
The schedule is fixed and does not depend on the vectors. A block takes 110 read slots:
level 1 in slots 0 to 39, six idle slots (40 to 45) while the sums settle and the two
selects run, and the pixel phase in slots 46 to 109. The next block's slot 0 follows
slot 109 of this one when it is ready to start.

A lane is one absolute-difference unit. The 16 lanes form a 4x4 grid; lane ``(i, j)``
takes row ``i`` and column ``j`` of a step.

Level 1 (slots 0 to 39)
~~~~~~~~~~~~~~~~~~~~~~~

Each candidate sweeps a region of the block in steps. A step pairs a square of pixels
whose previous-frame pixels lie in one aligned 4x4 read and whose next-frame pixels lie
in another.

========  ======  =========================  ===============  =========================
slots     vector  region (rows x columns)    steps (y x x)    use
========  ======  =========================  ===============  =========================
0-15      B       -1..8 x -1..8              4 x 4, always 3   2x2 sums, 3x3 errors of B
16-21     N       0..5 x 0..7                2 x 3            2x2 sums of rows 0..5
22-27     S       2..7 x 0..7                2 x 3            2x2 sums of rows 2..7
28-33     W       0..7 x 0..5                3 x 2            2x2 sums of columns 0..5
34-39     E       0..7 x 2..7                3 x 2            2x2 sums of columns 2..7
========  ======  =========================  ===============  =========================

Slots inside a candidate run in raster order of steps, ``slot = first + ky * nx + kx``
with ``nx`` the column count of the table.

``B`` always steps by 3 from origin (-1, -1), so step ``(ky, kx)`` covers rows
``3 ky - 1 .. 3 ky + 1`` and columns ``3 kx - 1 .. 3 kx + 1``, and lane ``(i, j)`` with
``i, j < 3`` takes pixel ``(3 ky - 1 + i, 3 kx - 1 + j)`` if it is no more than 8. Its
difference goes to the 2x2 sum of its sub-block (pixels 0 to 7) and to the store of the
100 differences from which the 3x3 errors of ``B`` are taken.

``N``, ``S``, ``W`` and ``E`` step by 4 in an axis where their component is even and by
3 where it is odd. With step 3 the origin is the region's start ``s``. With step 4 the
origin is ``s - ((s + dp) mod 2)``, which puts both frames' reads on even coordinates.
Steps that begin past the region's end are idle slots: no read, and no lane valid. Lane
``(i, j)`` is valid when ``i`` and ``j`` are below the step sizes and its pixel lies in
the region. At worst alignment (both components odd) every slot reads; with both even,
``N`` takes 4 of its 6.

For a step whose first pixel is ``(y0, x0)`` the previous-frame read starts at
``(even(y0 + dp_y), even(x0 + dp_x))`` in block coordinates, where ``even(a)`` clears
bit 0, and the next-frame read at ``(even(y0 + dn_y), even(x0 + dn_x))``. Lane ``(i, j)``
takes previous pixel ``(i + oy_p, j + ox_p)`` of its read and next pixel
``(i + oy_n, j + ox_n)`` of the other, where ``oy_p = (y0 + dp_y) mod 2`` and so on. The
alignment muxes therefore choose between two positions per axis and frame. Block
coordinates become window coordinates as line ``y + 16`` and frame column ``8c + x``,
and each column is clamped to ``0 .. 8W-1`` before it is mapped to its strip's slot, so
column -1 reads column 0. A clamped read never needs two different tiles of one bank.

Select (slots 40 to 45)
~~~~~~~~~~~~~~~~~~~~~~~

A read's differences reach the sums four cycles after the macro reads it (capture, lane
difference, sub-block increment, accumulators), and the quadrant sums are accumulated
beside the 2x2 sums, so the last level-1 sums are complete in slot 43. The quadrant
compare runs in slot 44 and its winners are registered. In slot 45 the three candidate
addresses of corner (0, 0) are registered at every window bank. In slot 46 the sixteen
sub-block compares run, and the one-hot winner of sub-block (0, 0) chooses among the
three registered addresses at the macros' address pins. This is the one-cycle path.

The three candidates of a corner follow from its sub-block's three candidates. If the
quadrant winner ``Q`` is ``B``, the parent's median is ``median(B, V, H)``, otherwise it is
``Q`` itself, and the other two are the corner's vertical and horizontal block neighbours
``V`` and ``H``. The banks hold one set of three addresses, so each corner's set is
registered in the slot before its read (slots 45 to 48). Corners (0, 7), (7, 0) and (7, 7)
are selected by the registered winners of sub-blocks (0, 3), (3, 0) and (3, 3), and take
their quadrant winners from a register loaded one stage earlier, which keeps the load on
the quadrant compare small.

Pixel phase (slots 46 to 109)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One pixel per slot: the corners (0,0), (0,7), (7,0) and (7,7) first, then the other 60 in
raster order. A pixel reads its median's 3x3 patch from each frame in one read, with the
first read at ``(even(y - 1 + dp_y), even(x - 1 + dp_x))`` and lanes ``(i, j)``,
``i, j < 3``, valid. The nine differences are added, compared with ``err_B`` of the same
pixel and the result is written into the output buffer.

Each corner's median depends on a single sub-block winner, so it has three possible
values. Those addresses are ready a cycle early, and the later corners use registered
winners. The other 60 pixels use a pipelined median and address path of four cycles.

Lane use
~~~~~~~~

========================  =================  ======================================
phase                     lanes that work    slots
========================  =================  ======================================
B sweep                   9 (rows, columns   16 (fewer lanes in the last row and
                          0..2)              column of steps)
N, S, W, E, odd/odd       9                  6 each
N, S, W, E, even/even     16                 4 to 6 each
N, S, W, E, mixed         12                 4 to 6 each
pixel phase               9                  64
========================  =================  ======================================

At most 16 pairs are complete in one read, so no schedule can feed more than 16 lanes,
and ``LANES`` is 16. The range 16 to 24 of the statement of work allows this.

Cycles per block
~~~~~~~~~~~~~~~~

With a steady supply the block period is 110 cycles, within the limit of 128. The plan's
103 cycles assumed that the alignment muxes would hold earlier reads of the sweep, so
that ``B`` needed 9 reads instead of 16 and the selects 3 slots instead of 6. That was not
built: held reads need about 2,300 more flip-flops and a pairing network per lane, and
the fixed 110-cycle schedule meets the limit. The miss against 103 is recorded in the
README.

The loader needs 80 cycles a strip and a row brings ``W + 3`` strips for ``W`` blocks, so
the luma stream needs ``80 (W + 3) / W`` cycles a block (81.5 at ``W = 160``, 320 at
``W = 1``). For narrow frames the input, not the schedule, sets the rate.

Latency
~~~~~~~

Latency is counted from the last west beat that a block needs (the end of its strip
``c + 3``, a padding strip for the last three blocks, or the vector of its south
neighbour, whichever is later) to its first east beat, with the source paced at the
block rate and the sink always ready. A block's slot count starts four cycles after the
end of its strip, or nine cycles after the vector that completes its input (the vector
passes the port register, the pending write, the SRAM write and the fetch's four-cycle
read of the block's vectors), and slot ``s`` is read four cycles after the start. The
first east beat needs pixels (0,0) to (0,3), which are read in slots 46, 50, 51 and 52,
and a beat leaves eight cycles after the read of its last pixel, so the latency is
4 + 4 + 52 + 8 = 68 cycles from a strip and 9 + 4 + 52 + 8 = 73 from a vector, against the
limit of 150.

Blocks start in order. A block starts when the previous block has issued slot 109, its
strip ``c + 3`` has arrived in full, the vector of ``(r+1, c)`` (or of ``(r, c+1)``,
or ``(r, c)`` on the last row) is stored, and its output buffer is free.

Output buffer
~~~~~~~~~~~~~

Two 64-pixel buffers alternate between blocks. A block writes its buffer during its pixel
phase, and the east stream sends a beat as soon as its four pixels are written and the
previous beats have gone. A block cannot start while the buffer it would use still holds
unsent beats, so east backpressure stalls the schedule at block boundaries only.

Control
-------

The control port is AXI4-Lite on ``aclk``. Registers live in the core domain (the
register file) and are reached through a four-phase request and acknowledge handshake.

- The slave takes one transaction at a time. A write needs ``AWVALID`` and ``WVALID``
  together. When a write and a read are both offered while it is idle, the write goes first.
  Ready is registered, so it rises in the cycle after the valids are seen, which keeps the
  port paths inside their 8.5 ns budgets.
- The slave holds the write flag, address, data and strobes in registers without reset
  and then raises ``req``. ``req`` crosses into ``clk`` through a two-flop synchroniser.
- The core performs the access when it sees ``req`` high, holds read data in a register
  without reset and raises ``ack``. ``ack`` crosses back through a two-flop synchroniser.
  The held read data is used only when the synchronised ``ack`` is high.
- The slave answers, drops ``req``, and the core drops ``ack`` when it sees ``req`` low.
  The slave starts the next request only once it sees ``ack`` low.

A register access therefore takes about ten ``aclk`` cycles.

Clocks
------

``clk`` (8.51 ns) clocks everything but the AXI4-Lite slave, which runs on ``aclk``
(17.02 ns). Both come from one generator, but the phase of ``aclk`` at the block is not
known, so the two are timed as asynchronous: every path between them goes through a
synchroniser or is a held register qualified by one, and carries a maximum delay of 8.5
ns instead of a false path. The phase-detect sampling crossing of the reference document
*Phase-detect synchronizer for mesochronous clocks* was considered and not used: at a 2:1
ratio it needs falling-edge flops and half-cycle paths, and register traffic does not
need its throughput.

Clock gating
~~~~~~~~~~~~

A register that holds its value for most of a block is clocked through a gate
(sg13g2_slgcp_1 behind ``mvr_clock_gate``) instead of a hold mux. The gate's enable is
exactly the condition under which the register was written before, so every register
holds the same value in every cycle, and under the gated clock the register loads
unconditionally. A synchronous clear on ``ENABLE`` low is part of the enable. Every gate's
test enable is ``scan_mode``, so scan holds all gates open.

A group is the set of flops written under one condition. It gets a gate when it has at
least eight flops and the gate removes at least 40% of the clock edges that the flops take
today. A flop clocked in every cycle costs about 9 uW at the typical corner (4 uW at its
clock pin and 5 uW of clock network), and a gate about 3 uW, so a smaller group saves
under 0.07 mW and still adds an enable path and a sink to the tree. The study behind these
figures is the run record G0.

Each gate clocks one group, so a group that is really many small local groups gets one
gate each. The output buffer has a gate for each of its 128 entries, and the staging and
east port registers one for each half, because the east pins of pixels 0 and 1 lie north
of the east banks and those of pixels 2 and 3 south of them. The RTL has 181 gates, two
of them from release 1.0. Gates hang off the free clock, never off another gate's output,
so that the tree below each gate is the only extra depth.

The placer puts a group's flops where their data lead, not next to each other. The 14
flops of an output buffer entry, for example, sit with the read multiplexers of their
bits, up to 560 um apart. After global placement the flow therefore cuts each group into
clusters whose bounding box is at most 150 um in half-perimeter and gives every cluster
its own copy of the gate, with the same clock, enable and test enable, at the cluster's
middle. A copy that clocks at most eight flops drives them directly, and a larger one gets
a tree of its own. The copies are logically the same gate, so the netlist still matches
the RTL, and the enable of a group fans out to all of its copies.

.. list-table::
   :header-rows: 1
   :widths: 30 8 48 10

   * - gates (unit)
     - flops
     - enable
     - open
   * - output buffer entries, 128 (``u_verify``)
     - 1,792
     - ``store_valid`` and ``store_index`` is the entry
     - 0.45%
   * - differences of B, one per step region, 16 (``u_lanes``)
     - 800
     - ``store_block`` and the step's row and column
     - 0.89%
   * - candidate stores, one per code, 5 (``u_lanes``)
     - 784
     - ``store_now`` and the candidate's code
     - 0.89%
   * - block context (``u_fetch``)
     - 228
     - ``context_load``
     - 0.89%
   * - running sums (``u_lanes``)
     - 208
     - ``stage3_active`` and ``stage3_level1``
     - 35.8%
   * - window rows, 3x3 window, row copies, 3 (``u_lanes``)
     - 357
     - ``window_capture``, ``slot_active`` and ``pixel_phase``, ``window_load``
     - 57.3%
   * - once-a-block groups of ``u_fetch``, 12
     - 165
     - vector input, vector store capture, next-block reads, fetch position and row, pixel's block vector
     - 0.04 to 1.09%
   * - staging and east registers, one per half, 4 (``u_verify``)
     - 114
     - ``fill``, ``stage_moves``
     - 14.3%
   * - check, compare, store (``u_verify``)
     - 112
     - ``pixel_valid``, ``check_valid``, ``compare_valid``
     - 57.3%
   * - select winners and first parent sum, 3 (``u_select``)
     - 114
     - ``sub_block_compare``, ``quadrant_compare`` (each with ``ENABLE`` low), ``sub_block_prepare``
     - 0.89 to 0.93%
   * - input data (``u_fetch``)
     - 16
     - ``bvec_ready``
     - 45.3%
   * - read data (``u_cdc``)
     - 32
     - ``access``
     - 0.00%
   * - strip count (``u_loader``)
     - 8
     - ``strip_end`` or ``ENABLE`` low
     - 0.95%
   * - lane pipeline (``u_lanes``)
     - 322
     - a read slot or its next three cycles (the coarse gate of 1.0)
     - 96.7%
   * - loader datapath (``u_loader``)
     - 272
     - a beat at the port or in the input register, or a pending second tile write (gate of 1.0)
     - 74.1%

"Open" is the share of the workload's cycles with the enable high
(``tests/power/write_activity.sh``). The lane array's pipeline registers that stay on
the coarse gate are written in 93% of its cycles, and the window banks' read capture and
the fetch's address pipeline are plain registers loaded in every cycle, so none of them
has a gate of its own. The register file's frame width, frame height and block count (8,
8 and 32 flops) would pass the rule and save about 0.4 mW together, but they stay as they
are, because the tie-break revision's patch edits the register file.

A gate's latch takes its enable at the gate's own clock edge, which the tree below the
gate puts ahead of its flops' edge. In the first trial layout that lead was 0.48 to 1.09
ns at the slow corner, and the gate needs 0.34 to 0.5 ns of setup on its enable, so an
enable has up to 1.6 ns less than a path to a flop. Every enable comes from registers
through a few gates, and the flow reports the worst setup and hold over all enable pins
after placement and at every later stage. The ``fill`` and ``stage_moves`` enables start
at the ``pvec_ready`` port.

The tree is built without insertion delays, so the gates are leaves beside the flops and
the free tree needs no delay buffers to balance a tree of gates against a tree of flops
(that balancing cost 698 ``sg13g2_buf_16`` and 14.5 mW in run R10). Nor does it get the
tree builder's dummy loads: on run R14's placement they were 475 cells drawing 1.35 mW,
and the tree without them had the same skew. A copy that clocks two to eight flops drives
them through one ``sg13g2_buf_4`` beside it, because a gate of drive 1 left up to 278 ps
of clock slew at the typical corner where 150 are allowed. Gated flops therefore take
their edge a gate and a buffer after the free flops. After the tree is built, each gate
whose flops are on average more than 0.1 ns ahead of the free flops gets buffers in front
of its clock pin until none is, and so does each vector SRAM that is ahead of its capture
registers, since those sit behind a gate and the SRAM takes the gate's own clock. The
integration notes give the insertion delay and skew of the release.

Scan capture runs with every gate open, so it cannot observe a fault in a gate's enable
logic. The statement of work sets no fault coverage, and we accept this.

Resets
------

``rst_n`` and ``aresetn`` are active low, assert asynchronously and leave through a reset
synchroniser of two flops in their own domain. In scan mode the synchronisers are
bypassed.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``luma_ready``, ``bvec_ready`` and ``pvec_valid`` are low and
the registers return to their reset values. After it:

- the vector input accepts and drops beats until a frame-start beat, and locks on that
  frame, whose parity is ``P``;
- the loader accepts and drops beats until a frame-start beat whose parity is ``P``;
  frame starts of the other parity are dropped with their frame;
- the east stream resumes with block (0, 0) of that frame, and ``STATUS.RESTART`` reads 1
  until it is cleared.

Under the lead rule of `West vector stream`_, the parity picks the same frame on both
streams. Without it a reset that falls after the vector stream has entered frame ``k+1``
and before the luma has would pair frame ``k+1``'s luma with frame ``k+2``'s vectors.

The AXI4-Lite side sees the core reset through a reset synchroniser on ``aclk`` fed by
``rst_n``, which catches any pulse and holds its output low for at least one ``aclk``
edge, followed by a two-flop synchroniser. That synchronised copy changes only on ``aclk``
edges. While it is asserted, ``AWREADY``, ``WREADY`` and ``ARREADY`` are low and a request
that has not been acknowledged is answered with ``SLVERR`` (read data zero), with
priority over an acknowledge that arrives in the same cycle. No AXI4-Lite flop is reset by
``rst_n``, so a response that is already valid stays valid until it is taken.

A short ``rst_n`` pulse ends in the core several ``clk`` cycles before the slave sees it,
so a transfer accepted in that gap could reach a core that has already left its reset and
still be answered ``SLVERR``. Two rules close the gap. After its reset the core trusts
``req`` only once it has seen it low for eight consecutive ``clk`` cycles, and the slave
starts no transfer until four ``aclk`` cycles after its copy of the core reset falls. A
transfer accepted before the slave sees the reset therefore either completes in the core
before the reset (and is still answered ``SLVERR``, its effect undone by the reset) or
never reaches it. Both synchronisers of the handshake reset to 1, so each side waits for a
real low from the other after its own reset.

Control reset alone (``aresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``aresetn`` is low the slave's ready and valid flops are low and ``req`` is low.
The core runs on and keeps its registers. A request in flight is either completed by
the core (a write takes effect) or not seen; no response is given. The control reset
also sets the slave's copy of the core reset, so after it the slave starts its first
transfer once it sees ``ack`` low and that copy has cleared with the four-cycle holdoff
above (see the *Tillite-MVR interface*, section Resets).

Scan
----

Full scan with muxed scan flops: seven chains on ``clk`` and one on ``aclk``, stitched by
placement, none ending on a synchroniser's first stage. ``scan_mode`` bypasses the reset
synchronisers and holds the clock gates open. In ``shift`` both clock pins carry the 40
ns tester clock. ``scan_in`` and ``scan_out`` are declared in the RTL, where ``scan_out``
is tied low until the flow stitches the chains.

Size
----

The statement of work estimated about 32,000 standard cells at 20 lanes. With ``LANES``
at 16, the first synthesis of the complete RTL (ORFS, slow corner, area-oriented ABC
script) gave 41,309 logic cells, buffers and ties not counted, 6,706 of them flip-flops,
and 0.635 mm2 of cell area. The planned size is therefore corrected to about 41,000 logic
cells. The excess over the estimate is storage that the schedule needs, not lanes:

==========================================  =====  ==========================================
storage                                     flops  why
==========================================  =====  ==========================================
output buffers (``u_verify.buffer``)        1,792  two blocks of 64 pixels at 14 bits, so that
                                                   east backpressure stalls only at block
                                                   boundaries
differences of ``B``                          800  100 pixels at 8 bits for the 64 3x3 errors
2x2 and quadrant sums of the five vectors     784  level 2 needs every candidate's sums
lane pipeline (windows, differences,          808  aligned windows, 16 differences, sub-block
increments, running sums)                          increments and running totals
read capture at the window banks              256  eight 32-bit words
schedule, vectors, addresses, loader,       2,266
control
==========================================  =====  ==========================================

The figures come from the run recorded in the run log as the first synthesis. Lanes are
not added to reach the estimate, and no function is removed to meet it.

Release 1.1's clock gates take the hold muxes out of about 4,700 registers. Its synthesis
(run R9) gives 43,371 cells without the SRAMs, of which 34,236 are logic cells once ABC's
buffers are left out, 6,951 flip-flops and 181 clock gates among them, against 56,816 and
43,058 in release 1.0.

RTL freeze
----------

The RTL is frozen at commit 6dccf8f. Its placed netlist (run R2) holds 766,452 um2 of
standard cells and 860,752 um2 of SRAMs, which fill 51.98% of the 2501.76 x 1251.18 um
core after global placement. The die, 11.04 um larger than the core on every side, is
2523.84 x 1273.86 um, or 3.215 mm2, and this area is the block's goal from here on.

Every later change to the RTL names its reason in the commit message: a report, a review
finding or a failing test. The tie-break revision is made on the routed base as an ECO
and leaves the frozen RTL as it is.

Changes since the freeze:

- Commit 721d7ab: the output buffer selects its read beat by a one-hot register that
  follows the beat counter. Reason: run R2's sign-off setup report at the slow corner,
  whose last failing endpoint (-0.079 ns) was the read from the beat counter across the
  buffer's 1,792 flops. Behaviour is unchanged cycle for cycle.
- Release 1.1: clock gates on the register groups that hold (see `Clock gating`_), in
  place of their hold muxes. Reason: release 1.0's power on the workload (run G0), of
  which the clock network and the flops' own clocking were 69%, and the target of at least
  15% less power for both revisions. Behaviour is unchanged cycle for cycle: the testbench
  of 1.0 passes unchanged.
- Commit 0276306: ``BLOCKS`` counts a block whose sixteenth east beat is taken in the
  first cycle with ``ENABLE`` low, since the flag that counts a sent block no longer
  clears with ``ENABLE``; and the window banks' corner-select assertion holds only while
  ``ENABLE`` is high, since a dropped block's corner reads have no select. Reason: the
  ``ENABLE`` sweep of the ``enable_row`` run, in which ``BLOCKS`` read one short and the
  assertion fired. Both revisions were laid out again with it; the spare cells were not
  used.

Tie-break revision
------------------

The second revision adds a tie-break to the level-1 and level-2 compares. It is made as an
ECO on the base's routed database and is told apart by the ``CTRL`` bits 7:4, which hold
the margin ``m`` (0 to 15) here and read 0 in the base.

Rule
~~~~

The distance between two vectors is the city-block distance of their saturated
components, ``d(a, b) = |ax - bx| + |ay - by|``, from 0 to 96. The parent's distance to
itself is 0, and so is that of any candidate equal to the parent. For example, with
``B = (4, 0)``, ``N = (10, 6)`` and ``W = (-6, 6)``, ``d(N, B) = 12`` and ``d(W, B) = 16``.

Each compare has three candidates in the fixed order parent, vertical, horizontal. Let
``e_min`` be the lowest of their errors. A candidate is within the margin when its error
exceeds ``e_min`` by less than ``m``. The winner is the candidate within the margin that is
nearest the parent, and equal distances go to the earlier candidate in the order. At
``m = 0`` no difference is less than the margin and the base rule applies unchanged: the
lowest error wins, ties to the earlier candidate. At ``m >= 1`` the lowest-error candidate
is always within the margin, and the parent wins whenever it is within, since its distance
is 0.

The rule applies to the four quadrant compares, whose parent is ``B``, and to the sixteen
sub-block compares, whose parent is the quadrant winner ``Q(sy/2, sx/2)``. Every candidate
at both levels is one of the five block vectors, so every distance is one between block
vectors. The pixel medians and the pass rule do not change.

=====  ====================  ==================  ============  =======================
``m``  errors P, V, H        distances V, H      within        winner (base)
=====  ====================  ==================  ============  =======================
4      16, 10, 13            12, 8               V, H          H, nearer (V)
3      13, 10, 20            5, 2                V             V; P differs by exactly
                                                               3 (V)
4      13, 10, 20            5, 2                P, V          P (V)
15     20, 10, 12            7, 3                P, V, H       P, distance 0 (V)
8      30, 10, 14            6, 6                V, H          V, equal distances go to
                                                               the earlier (V)
1      12, 10, 10            9, 4                V, H          H: equal errors differ by
                                                               0, less than 1 (V)
0      any                   any                 none          the base winner
=====  ====================  ==================  ============  =======================

The first row is the case in which a pairwise rule has no answer (W beats N, P beats W
and N beats P); the rule above settles it through ``e_min``.

When a margin applies
~~~~~~~~~~~~~~~~~~~~~

``CTRL.MARGIN`` lies in the core domain beside ``ENABLE``. It resets to 0 with the core
reset, and the control reset alone and ``ENABLE`` leave it as it is. The quadrant compare
of a block (slot 44) reads ``CTRL.MARGIN`` itself, and at the end of that cycle the same
value is copied into a register that the block's sub-block compares (slot 46) read, so no
block mixes two margins. A write reaches the core's register before its AXI4-Lite
response is sent, so every block whose quadrant compare follows the response uses the new
margin. At the ports this means that a block whose first east beat left before the
write's address and data were taken used the old margin, and a block whose last needed
luma and vector beats were sent after the response uses the new one. Blocks in between
use one or the other, and the change happens once, between two consecutive blocks. The
slave takes one access at a time and accepts no read until the write's response has been
taken, so a read of ``CTRL`` can never overlap the write's crossing and returns the new
value.

A core reset sets the margin to 0 and drops the block in flight, like any core reset. A
control reset during a ``CTRL`` write gives no response, and the write may or may not
have reached the core. It has done so, if at all, before ``aresetn`` rises, so every block
whose last needed beats are sent after ``aresetn`` rises uses the value that a later read
of ``CTRL`` returns.

Logic
~~~~~

The revision adds four flops for ``CTRL.MARGIN`` in the register file and four for the
block's copy in the select unit. The block vectors change only when the fetch loads a
block's context at the block's start, so the select unit registers the city-block
distances between every two of the five (ten distances of 7 bits, 70 flops) in every
cycle, and the compares, which read them from slot 44 on, tens of cycles after the load,
find them one cycle behind the vectors and therefore equal to the distances of the block
being compared. Each quadrant takes the bit
that says whether its vertical candidate is no farther than its horizontal one from two
of these registers. For level 2 the distance between two candidates is picked from the
same registers by the candidates' one-hot codes (0 for a candidate equal to the parent),
and each sub-block's bit, which depends only on the quadrant winners of slot 44 and the
block vectors, is registered in slot 45 (sixteen flops, loaded with the parent sum of
sub-block (0, 0)), so no distance lies on the compares of slot 46. In every compare, the
three differences of the errors take the place of the base's three comparisons. At
``m = 0`` the base's choice is made from their signs, and at ``m >= 1`` each difference
``d`` is tested against the margin from its bits: ``d < m`` holds for a negative ``d`` or
for one below 16 whose four low bits are below ``m``, and ``-d < m`` for a ``d`` of 0 or
more or for one of -16 to -1 whose low bits ``l`` give ``16 - l < m``. We expect the added
compare logic to cost the one-cycle path about 0.5 to 1 ns of its 1.7 ns at the slow
corner.

The statement of work estimated the change at about 80 gates and four flops. The rule
needs 94 flops as above (4 + 4 + 70 + 16), and twenty compares that each test three
differences against the margin, ten distances and twenty distance compares with their
selects, which is well over a thousand cells. The count from the patched synthesis is
given in the run record of the revision.

Floorplan
---------

The outline is a 2:1 rectangle, long side west to east, sized for 52% utilisation after
global placement of the RTL-freeze netlist, where utilisation counts every placed
standard cell (scan flops and tie cells included) and the macros over the core area.

========================  ===============================================================
place                     contents
========================  ===============================================================
north edge                previous-frame banks 0, 1, 2 in a row, pins facing south, 20 um
                          apart; the AXI4-Lite, scan, clock and reset pins in the gap
south edge                next-frame banks 0, 1, 2, mirrored, pins facing north
east edge, middle         previous-frame bank 3 over next-frame bank 3, back to back one
                          row (3.78 um) apart, pins facing north and south; east ports
                          above and below them
west edge, middle         the two vector SRAMs back to back one row apart; west ports
                          above and below
west third                loader, candidate fetch
centre                    lane array between the previous (north) and next (south)
                          alignment muxes, level select beside it
east third                verification and output packing
each window pin face      its window bank: capture flops, address mux, ties
========================  ===============================================================

The two SRAMs of a back-to-back pair do not abut: where their edges meet, their own NWell
and Metal2 shapes lie closer than the kit's NWell spacing (NW.b, 0.62 um) and Metal2
spacing (M2.b, 0.21 um) allow, so the upper one stands a row above the middle. Sign-off's
layout check reads the kit's SRAMs as black boxes and does not see this; ``make
macro-joints`` runs the kit's main and maximal decks on every joint between SRAMs.

No macro is rotated, so Metal5 straps cross every SRAM's Metal4 power pins. Halos are at
least 40 um on open sides. Signals route on Metal1 to Metal5, the grid uses Metal1 rails,
Metal5 and TopMetal1 straps and TopMetal1 block pins, and TopMetal2 is left to the chip.
The region around the level select is kept below about 60% density for the ECO.

Power grid
~~~~~~~~~~

Metal1 rails run along every row. TopMetal1 straps, 2.2 um wide, run north to south at a
pitch of 75.6 um per net, VSS centred 24.64 um from the die's west edge and VDD 37.8 um
east of each VSS strap, 33 of each. They are also the block's supply pins. Metal5 straps,
1.8 um wide at the same pitch, run west to east in the middle of a row and tie the rails to
the TopMetal1 straps. Over each SRAM a denser Metal5 grid (10.08 um pitch) crosses the
macro's Metal4 supply stripes and joins the TopMetal1 straps above.

The chip feeds the block from TopMetal2. We take the platform's chip grid for that layer:
straps 2.2 um wide at a pitch of 75.6 um per net, here running west to east, VSS centred
24.64 um above the die's south edge and VDD 37.8 um above each VSS strap, so that the
chip's straps mirror the block's own TopMetal1 pattern. Each crossing of a chip strap with
a block pin of the same net is one feed point, 561 for VSS and 528 for VDD (17 and 16
straps over the 33 pins). ``flow/feed_points.tcl`` finds the pins in the power-grid
database and writes the points into ``signoff/feed_points.toml``, which sign-off takes as
its power sources, so the static drop is judged with the chip's feeds and not along the
whole length of every pin.

The specification allows 3% static drop per rail, shared between the block and the chip.
The block's own share, on the sign-off workload's power, is in the integration notes with
the run that measured it; the rest is the chip's.

Spare cells
~~~~~~~~~~~

The base carries clusters of spare cells so that a late fix can be made in the metal
layers alone. Each cluster holds one cell of each type below, its own tie cells (one high,
two low, at most eight pins each, as for the logic's ties) and nothing else.

======  ====================  ==============================================================
type    cell                  inputs
======  ====================  ==============================================================
inv     ``sg13g2_inv_2``      tied high
buf     ``sg13g2_buf_2``      tied high
nand2   ``sg13g2_nand2_1``    tied high
nor2    ``sg13g2_nor2_1``     tied low
and2    ``sg13g2_and2_1``     tied high
or2     ``sg13g2_or2_1``      tied low
xor2    ``sg13g2_xor2_1``     tied low
mux2    ``sg13g2_mux2_1``     tied low
flop    ``sg13g2_sdfrbpq_2``  ``D`` low, ``RESET_B`` high, ``CLK`` on the nearest small
                              clock gate's output, ``SCE`` on ``scan_en`` and ``SCD`` on a
                              scan chain
======  ====================  ==============================================================

The outputs of the combinational spares are left open. The flop is a scan flop, so the
chains take it in by place and the block stays full scan. Its clock comes from the
nearest clock gate (outside the level select, which the tie-break ECO changes) that clocks
fewer than eight flops, so that it joins that gate's flops on a net without a tree and
toggles only while the gate is open; ``scan_mode`` holds every gate open, so the chains
shift through it. Two other ways were tried and measured:

- Behind a spare clock gate with its enable tied low, the timer saw registers with no
  clock in the functional mode, and the chain paths through them went unconstrained. A
  spare flop with its clock pin tied would fail the same way.
- On the free clock ``clk``, the 71 spare flops took the base's power on its workload to
  79.47 mW (start 6 of run R13) against release 1.1's 77.33 mW and the goal of 78.1 mW:
  0.37 mW at their own clock pins, and most of the rest in the leaf buffers and dummy
  loads that the tree builder added to reach these lone sinks (505 and 506, against 471
  and 435 on the same placement with the flops on small gates).

To use the flop, its ``D`` is moved from the low tie to the new logic, and its ``Q``
keeps driving the next flop's ``SCD``. A fix that needs it on the free clock also moves
its ``CLK`` to the nearest leaf of ``clk``, in metal.

Every logic cell must lie within 150 um of a full cluster, so that the wires of a metal
fix stay short. The clusters start on a staggered grid of 240 by 200 um over the core,
whose farthest point is 136 um from a node. A node over an SRAM moves to the SRAM's nearest clear edge, since the logic that
late changes touch lies along the pin faces. Four more clusters stand at the middle of the
registers of the level select, the candidate fetch (the one-cycle path from the
sub-block compare into the window addresses), the register file and the output packing,
where a late change of this block would land. A free site that the grid still leaves
more than 140 um from a cluster gets one of its own; the sites are points every 5 um
along the middle of each row, so that every cell that the tree, the timing repair or an
ECO places after the clusters are fixed is covered too, and none lies more than 2.5 um
beyond that reach from a cluster's place. The cells of a cluster are laid about its
place, with the middle of their centres on it. The count follows the reach, not a
percentage; the run record gives the count and share in the final netlist.

The clusters are inserted after global placement, before the chains are stitched, and are
fixed (``FIRM``) from legalisation on. The antenna repair at global route clears that
status on some spare flops, so every stage records the spares' masters and places when
it starts and, when it saves, stops on any change and sets ``FIRM`` again. The
combinational spares, ties and tie nets are ``dont_touch`` from the start. The flop is not, because the tree builder must connect its
clock pin and repair must be free to buffer its chain nets and delay its scan input for
hold, none of which a held cell allows. It is the largest scan flop of its kind instead,
so that repair cannot size it up. The tie-break revision starts from the base's final
database and neither uses nor moves a spare.

Units
-----

=============================  ========================  ===========================================
unit                           module                    job
=============================  ========================  ===========================================
window loader                  ``mvr_window_loader``     luma input, frame lock, tile pairing,
                                                         writes through port A, strip count
window bank (eight)            ``mvr_window_bank``       read-address register and corner mux,
                                                         macro, read-data capture, tie-offs
candidate fetch                ``mvr_candidate_fetch``   vector input and store, block start,
                                                         slot sequencer, read addresses
absolute-difference lanes      ``mvr_lane_array``        alignment muxes, 16 lanes, 2x2 sums,
                                                         differences of ``B``
select and median              ``mvr_select_median``     level-1 and level-2 compares, medians,
                                                         corner addresses
verification and packing       ``mvr_verify_pack``       3x3 errors, pass flags, output buffers,
                                                         east stream
register file                  ``mvr_regfile``           registers in the core domain
control port                   ``mvr_axil_slave``,       AXI4-Lite on ``aclk``, request and
                               ``mvr_ctrl_cdc``          acknowledge handshake
wrappers                       ``mvr_sram_window``,      SRAMs, the clock gate and the
                               ``mvr_sram_vector``,      synchronisers behind their own ports
                               ``mvr_clock_gate``,
                               ``mvr_sync``,
                               ``mvr_reset_sync``
=============================  ========================  ===========================================

Window bank timing
~~~~~~~~~~~~~~~~~~

A read address given to a bank in cycle ``t`` is registered at the bank at the end of
``t``, sampled by the macro at the end of ``t + 1``, and its data is captured at the end
of ``t + 2``, so the lanes see it in cycle ``t + 3``. For the corner reads the three
candidate addresses are registered the same way, and the one-hot winner arrives in
cycle ``t + 1`` straight from the sub-block compare. The read slots of the schedule are
counted at the macro's sampling edge.

Loader and schedule
~~~~~~~~~~~~~~~~~~~

The loader reports the end of every strip, padding included. The schedule counts them
in one counter across rows, subtracts ``W + 3`` when a row's last block starts, and a
block ``c`` needs ``c + 4`` strips of its row. A vector of row ``q`` is taken only while
``q`` is at most two rows beyond the row of the most recently started block (row 0 after
reset), and waits in a one-entry register for a cycle in which its SRAM is not read.
``SAT`` and ``ORDER`` are raised only for beats that are used, from the locking frame
start on.
When a block has issued its last read it releases the slots that no later block reads:
one for ``c >= 3`` in the middle of a row, none before, and all that the row still holds
after its last block. The loader keeps a count of free slots and writes a strip only
when one is free. Both count slots from 0 after reset, so they agree on where strip
``n`` lives.
