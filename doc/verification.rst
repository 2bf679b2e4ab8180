Tillite-MVR verification
========================

The top-level testbench ``tb/tillite_mvr_tb.sv`` drives ``tillite_mvr`` through its ports
only, the way the chip does: the west luma and vector streams, the east sink, the
AXI4-Lite master and both resets. It checks every east beat against expected data from
the reference model, and a set of port rules is checked in every cycle of every run. The
sign-off tool builds it with Verilator and runs it once per entry of the bench's plusargs
in ``design.json``, with ``+period_ns=8.51`` added. Two more checks need what the ports do
not show. They are modules bound inside the design, built with the same testbench as a
second, white-box bench (see `Checks bound inside the design`_).

Reference model and expected data
---------------------------------

``model/mvr_model.py`` is the function of the specification written plainly in Python:
saturation of the vector codes, the displacements ``-floor(v/2)`` and ``ceil(v/2)``,
neighbours outside the frame replaced by ``B``, frame columns clamped to the nearest edge
column and frame lines to the nearest frame line, the three levels with ties to the
earlier candidate, and the 3x3 pass rule. It also holds a cycle model of the schedule
(block start rule, 110-slot period, two output buffers, padding strips, the 12-slot ring
and one luma beat per cycle), which gives the block period and the latency that a
full-rate and a paced source should see::

    python3 model/mvr_model.py --width 160 --height 3 --frames 2

The period and the pixel-phase slots are named constants at the top of the model. The
pipeline depths of the built schedule (4 cycles from the last needed beat to the start,
4 more to slot 0, and 8 cycles from a pixel's read to its east beat) only move the
latency.

``model/gen_cases.py`` writes ``tests/cases/`` with a fixed seed. Each case has four
``$readmemh`` files: ``NAME_info.hex`` (sizes), ``NAME_luma.hex`` (the previous and next
image of every frame, eight pixels a word), ``NAME_vec.hex`` (13-bit vector codes) and
``NAME_east.hex`` (the expected east beats). The images are smooth gradients, two plane
waves and a tiled noise pattern. The next image is the previous one moved by a motion
field of a pan, a slow drift and a few moving objects, and the block vectors are that
motion, often off by up to 6 in each component, so that the candidates' errors differ.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - case
     - blocks
     - frames
     - content
   * - ``workload``
     - 160 x 3
     - 2
     - textured frames, vectors within range
   * - ``width1``
     - 1 x 3
     - 2
     - frame edges on both sides of every block
   * - ``width2``
     - 2 x 2
     - 2
     - as above, at the smallest height
   * - ``width12``
     - 12 x 2
     - 2
     - a row as wide as the ring of 12 slots
   * - ``width13``
     - 13 x 3
     - 2
     - one strip more than the ring, odd height
   * - ``tall``
     - 5 x 5
     - 3
     - an odd height above the four rows of the vector store, so that each frame
       boundary puts the rows of two frames into the store in a different pattern
   * - ``vectors``
     - 12 x 3
     - 6
     - Frame 0 has distinct ``B``, ``N``, ``S``, ``W`` and ``E`` in both components, with
       the specification's median example at block (1, 1). Frames 1 to 3 have even, odd
       and mixed components. Frame 4 has the codes +63, -64, +48, +31, -32 and +-33
       horizontally and +31, -32, +15, -16 and +-17 vertically. Frame 5 has content that
       depends on the line only, so that candidates with equal vertical components tie,
       and flat blocks where every error is zero.
   * - ``stalls``
     - 9 x 4
     - 2
     - textured frames
   * - ``enable_row``
     - 12 x 3
     - 3
     - textured frames, with block (0, 0) of frame 1 depending on its ``S``
   * - ``restart_small``
     - 6 x 2
     - 3
     - frames before a core reset
   * - ``restart_big``
     - 160 x 90
     - 1
     - the first 8 blocks of a frame at the reset size (3 image rows, 2 vector rows)

The generator checks that block (1, 1) of ``vectors`` works out as the specification's
example (``B`` wins sub-block (0, 0) and pixel (0, 0) gets the median (4, 6)). It also
stops unless block (0, 0) of frame 1 of ``enable_row`` changes when its ``S`` is replaced
by the vector of frame 0 at (1, 0), which is what a read of the vector store ahead of the
write would return in the ``enable_row`` run (13 of its 64 pixels change). The data
takes about 1 MB and is rebuilt with ``python3 model/gen_cases.py``.

Testbench
---------

The streams run through a list of frames, each taken from a loaded case. The luma driver
sends ``W + 3`` strips of 80 beats per block row, builds each window line from the frame
images with the top and bottom lines repeated, fills padding strips with random pixels,
and tags every beat, with the frame parity on the frame-start beat. It sends a strip only
once the vector stream is a row and a block ahead of it. The vector driver sends the codes
with their row and frame flags and the frame parity. Both can be held at a chosen beat,
paced at one strip per 110 cycles, or given random gaps. The east sink is always ready or
random.

Every bench input changes on a falling clock edge. Verilator runs the bench's processes
ahead of the design's flops at a rising edge, so an input driven on the rising edge would
be sampled in the same cycle.

The AXI4-Lite master runs on ``aclk`` (twice the core period, with the phase offset
``+aclk_phase_ns``). It offers a write's address and data together, can hold ``BREADY``
and ``RREADY`` for a few cycles, and drops every valid at once when ``aresetn`` falls.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 28 34 18

   * - plusargs
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - ``workload`` at full rate (one beat a cycle on both west streams, sink always
       ready), then frame 0 again paced at one strip per 110 cycles
     - every east beat. ``FIGURE block_cycles`` is the longest interval between the first
       beats of consecutive blocks, row and frame ends included. ``FIGURE
       latency_cycles`` is the longest time from the last west beat that a block needs
       to its first east beat, in the paced part.
     - design review findings R1, R3, R9 and S2
   * - ``+test=widths``
     - ``width1``, ``width2``, ``width12``, ``width13`` and ``tall`` in turn, the frame
       size changed with ``ENABLE`` low, the vector stream at its full lead
     - every east beat; ``RESTART`` stays 0 when ``ENABLE`` is set again; in ``tall``,
       the first vector of each frame is taken before the last block of the frame before
       has left, so row 0 of a frame is stored while the last row of the previous one runs
     - design review findings R1 and S5
   * - ``+test=vectors``
     - ``vectors``, with luma beats carrying a wrong window line (frame 1), a wrong frame
       bit (frame 3) and a frame-start mark where none is due (frame 4), and one vector
       missing its row start (frame 2); each waits until the one before has been checked
     - every east beat, so each wrong beat is used as counted; ``SAT`` and ``ORDER`` 0
       after frame 0; ``ORDER`` 1 after each wrong beat on its own and 0 after its clear,
       and still 1 at the end of frame 2; both 1 at the end and cleared one at a time
     - design review findings R2, R3, R5 and R7
   * - ``+test=stalls +seed=3``
     - ``stalls`` (frames 0, 1, 0) with random gaps on both west streams, the sink ready in
       55% of the cycles and stopped for 1500 cycles, random AXI4-Lite response delays;
       ``ENABLE`` written 0 in the middle of an east block of frame 1, with beats offered
       on every stream, and set again 200 cycles later, the vectors held before frame 2
       meanwhile
     - every east beat; ``BUSY`` 1 while the sink holds beats, 0 at the end; after the
       drop no stream port is active, ``BUSY`` is 0 and ``FRAME_SIZE`` is kept; the east
       stream resumes with block (0, 0) of the following frame, ``RESTART`` stays 0
       and ``BLOCKS`` counts only whole blocks
     - design review finding R1
   * - ``+test=enable_row``
     - ``enable_row`` (frames 0, 1, 2); the vectors held after 7 of the 12 of row 1 of
       frame 0, so that blocks (0, 0) to (0, 3) leave; ``ENABLE`` written 0 with both west
       streams idle and set again 200 cycles later; the rest of frame 0 (dropped), then
       frames 1 and 2 at full rate. Then the ``ENABLE`` sweep: 112 trials of frame 0 of
       ``restart_small`` (6 x 2 blocks) at full rate, the sink always ready, each ended by
       a write of ``ENABLE`` 0 that lands one ``clk`` cycle earlier in the stream than in
       the trial before (the streams start one cycle later after a fixed ``aclk`` edge,
       the write a fixed number of ``aclk`` edges after it), so that over a block period
       the write falls in every slot of the schedule and at every east beat
     - every east beat (76 blocks, then each trial's beats); after the drop no stream
       port is active, ``BUSY`` is 0 and ``FRAME_SIZE`` is kept; the east stream resumes
       with block (0, 0) of frame 1, ``RESTART`` stays 0; row 0 of frame 1 is taken back
       to back (see below). In the sweep, after each trial ``BLOCKS`` equals the blocks
       whose sixteen beats the sink took, and no stream port is active; consecutive
       trials differ by at most one east beat, and some trial takes a block's sixteenth
       beat while the next takes one beat fewer: in that trial the beat is taken in the
       first cycle with ``ENABLE`` low. The window banks' corner-select assertion is on
       throughout.
     - the vector store's column count cleared while ``ENABLE`` is low; ``BLOCKS``
       counting a block whose last beat leaves with ``ENABLE`` low; the corner reads of
       a block that ``ENABLE`` drops
   * - ``+test=core_reset +where=strip``
     - ``restart_small``, core reset in the middle of strip 2 of row 1
     - the east stream restarts with block (0, 0) of the next frame, at the reset size;
       west beats and an AXI4-Lite read offered in the first cycle after the reset are
       taken; ``RESTART`` 1, ``FRAME_SIZE`` at its reset value, ``BLOCKS`` counted from
       the reset
     - design review findings R4 and R6
   * - ``+test=core_reset +where=row``
     - as above, in the middle of an east block of row 1
     - as above
     - design review findings R4 and R6
   * - ``+test=core_reset +where=frame``
     - as above, after the last east beat of the frame
     - as above, with only the vector stream offering a beat in the first cycle
     - design review findings R4 and R6
   * - ``+test=core_reset +where=parity``
     - as above, after the vector stream has entered frame 1 while the luma is in row 1 of
       frame 0
     - the east stream restarts with frame 2, so the luma of frame 1 (other parity) is
       dropped; vectors after the reset are dropped until a frame start
     - design review findings R4 and S1
   * - ``+test=control_reset +aclk_phase_ns=5.3``
     - ``restart_small`` running; ``aresetn`` pulsed after a write address is taken, while
       a read response waits for ``RREADY``, and as a read is offered
     - no response to the cut transfers, no ready or valid during the reset, a read in the
       first cycle after it served; the cut write has taken effect or not and stays so;
       ``CTRL`` and ``FRAME_SIZE`` kept; every east beat
     - design review finding R6
   * - ``+test=axi_sweep``
     - a write of ``CTRL`` and a read of ``ID`` with a reset pulse moved in eighths of
       ``aclk`` across them: ``aresetn`` and ``rst_n`` for 3.4 ``aclk`` periods, and
       ``rst_n`` for 0.9 ``clk`` periods
     - the outcome table below
     - design review findings R6, S3 and S4
   * - ``+test=registers +aclk_phase_ns=2.9``
     - register accesses, stream beats offered with ``ENABLE`` low, single vectors for
       ``SAT`` and ``ORDER``, a frame of 1 x 2 blocks started ten times against a write
       of ``ENABLE`` 0
     - every register (below)
     - design review finding R7

The sweep judges each core reset trial from the ``aclk`` edges at which ``rst_n`` was
low (a pulse between two edges counts for the later edge):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - case
     - required outcome
   * - ``rst_n`` low at the edge that takes the transfer
     - ``SLVERR``, read data 0
   * - ``rst_n`` high from 6 edges before the transfer is taken until its response is
       valid
     - ``OKAY`` with the right data
   * - any other transfer
     - ``OKAY`` with the right data, or ``SLVERR`` with 0
   * - write answered ``OKAY`` with no core reset after it was taken
     - ``CTRL`` holds the new value
   * - any other write
     - ``CTRL`` at its reset value

For a control reset, a transfer taken before the reset is either answered normally or
not at all, one not yet taken is offered again after the reset and must be served, and
``CTRL`` must read the same twice after the reset.

The register run checks:

- the reset value of every register and of unmapped addresses
- that ``CTRL`` holds only ``ENABLE`` and reads 0 in bits 7:4
- byte strobes on ``CTRL``, ``FRAME_SIZE`` and ``STATUS``
- ``FRAME_SIZE`` clamping (0, 1, 161, 91 and 255 in either byte), and that it ignores
  writes while ``ENABLE`` is 1
- that ``BLOCKS``, ``ID``, ``BUSY`` and unmapped addresses ignore writes
- ``STATUS`` write-one-to-clear for each bit, and one vector that sets ``SAT`` and
  ``ORDER`` together (out of range, with a row start where none is due), moved in single
  cycles across a clear of both: the two bits must agree and change from cleared to kept
  exactly once
- a write and a read offered in the same cycle (the read returns the new value)
- a write address offered alone for 12 cycles, which must wait for its data
- that no stream beat is taken while ``ENABLE`` is 0
- ``ENABLE`` written 0 while the first block start of a frame of 1 x 2 blocks moves across
  the write in single cycles, over ten trials: each time ``ENABLE`` reads 0, ``BUSY`` is 0,
  no stream port is active and no east beat is sent

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rule
     - when
   * - ``luma_ready``, ``bvec_ready`` and ``pvec_valid`` low
     - both ``clk`` edges while ``rst_n`` is low
   * - AXI4-Lite ready and response valid low
     - ``aclk`` edges while ``aresetn`` is low
   * - no AXI4-Lite transfer taken
     - ``rst_n`` low at this and the three previous ``aclk`` edges
   * - no AXI4-Lite transfer taken
     - the second to seventh ``aclk`` edge after the last one that saw ``rst_n`` low (a
       pulse between two edges counts for the later one)
   * - a write address or write data taken only with the other offered
     - every ``aclk`` edge
   * - ``BVALID`` or ``RVALID`` only with a transfer outstanding
     - every ``aclk`` edge
   * - a response and its data unchanged until taken
     - every ``aclk`` edge out of control reset
   * - ``pvec_valid`` and ``pvec_data`` unchanged until taken
     - every ``clk`` edge out of core reset (``pvec_valid`` may fall while ``ENABLE`` is
       being written 0)
   * - no east beat beyond the expected ones, and none before the restart frame is locked
     - every beat
   * - an east beat at least every 20000 cycles while one is due
     - watchdog
   * - row 0 and the vector of block (1, 0) taken in the cycle in which they are offered,
       when the bench offers them back to back
     - the first frame after each write of ``ENABLE`` 1 that starts a stream. The fetch
       reads nothing before that vector is stored, so the pending write is free and the
       vector port rule of the interface leaves no cause for a gap. ``workload``,
       ``widths`` and ``vectors`` must have made the check, and ``enable_row`` makes it
       on the frame after the drop instead of the first one.

The read and write of one window word in the same cycle is checked by the assertion in
each window bank, not by the testbench. The output buffer's one-hot read select is
checked against its beat counter by an assertion in the verify and pack stage on every
``clk`` edge out of reset; with the select rotated the wrong way it failed in the nine runs
that fill a buffer (commit 721d7ab).

Checks bound inside the design
------------------------------

Two checks need quantities that the ports do not show, so they are modules bound into
the design: ``tb/vector_port_check.sv`` into ``mvr_candidate_fetch`` and
``tb/register_priority_check.sv`` into ``mvr_regfile``, with the ``bind`` statements in
``tb/tillite_mvr_bind.sv``. The testbench of ``design.json`` cannot hold them. The
sign-off's design check fails a bench that reaches inside the design, by ``bind`` as much
as by a hierarchical name, and the gate-level runs use that bench on netlists in which
these modules no longer exist. The three files are therefore built with
``tb/tillite_mvr_tb.sv`` as the extra bench of the sign-off configuration, with the same
twelve runs. Sign-off runs it in the coverage check, where every run must pass. The
mutant check runs it as well, but on a flattened copy of the design in which the binds
find no module, so these two checks catch no mutant there.

The vector port check compares ``bvec_ready`` with the rule in the *Tillite-MVR
interface*, section Vector port flow control, on every ``clk`` edge out of core reset in
every run. It keeps its own port register, lock, column and row count ``q`` from
``bvec_valid``, ``bvec_ready``, ``bvec_data`` and ``frame_width``. The rest of the rule
it reads from the candidate fetch:

===========================  ===========================================================
term of the rule             signal of ``u_fetch``
===========================  ===========================================================
core out of reset            ``rst_n``, after the reset synchroniser
``ENABLE``                   ``enable``
``s``                        ``current_row_count``
pending write free           ``!pending_valid || pending_write``
===========================  ===========================================================

A temporary count in a scratch copy showed every part of the rule at work. The port
refused a beat because the last vector of row ``s + 2`` was in the port register in
five runs (59 cycles in all), because the pending write was busy in eight, and because
``q`` was ``s + 3`` in five.

The register priority check watches the register file's own write decodes. In the cycle
after each of these meetings it asserts the outcome that the interface gives:

==============================================  ========================================
meeting in one core cycle                       asserted in the next cycle
==============================================  ========================================
``sat_set`` and a write of 1 to ``STATUS``      ``SAT`` is 1
bit 0
``order_set`` and a write of 1 to ``STATUS``    ``ORDER`` is 1
bit 2
a write of ``CTRL`` with byte strobe 0 and      ``ENABLE`` equals the bit written
``block_start`` of the top level (a block's
slot 0, read as ``tillite_mvr.block_start``)
==============================================  ========================================

It counts the meetings, and at the end of the register run it fails if any count is 0,
so a change that moves the events apart cannot pass unseen. The register run makes them
meet on purpose. In the ``STATUS`` sweep the events fall in the cycle of the clear in the
trial 3 cycles after the write starts. In the ``ENABLE`` sweep the write falls in the
block's slot 0 in the fifth trial and in the cycle before it, when the block start is
decided, in the sixth.

Results
-------

All twelve runs pass on the RTL, in the testbench of ``design.json`` and in the
white-box bench. The eleven runs before ``enable_row`` took about 3 s together, and all
twelve took 6.5 s while the machine was busy with other work. The workload gives
``block_cycles`` 110 and ``latency_cycles`` 68, both as the model predicts.

Every check added to a run was seen to fail once, in a copy of the testbench with the
expectation inverted. The mutant check of the sign-off tool catches the loss of the luma
tag error from ``ORDER`` (run ``vectors``) and a slave that starts a transfer without its
hold-off after a core reset (the hold-off rule above, in ``core_reset`` and ``axi_sweep``).

The checks of the vector port and of the register priorities were each seen to fail on a
change to the RTL in a scratch copy of the repository:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - failure
   * - ``rows_ahead == 2'd2`` replaced by ``1'b1`` in the vector input's room check
     - white-box bench: 10 of 11 runs (``axi_sweep`` sends no vectors), the workload
       with ``vector_port_check.sv:45: Assertion failed ... vector port: bvec_ready 0,
       rule gives 1 (locked 1, held 1, row end 1, store row 0, schedule row 0, store
       free 1)``. Testbench of ``design.json``: 8 runs, the workload with ``vector 160
       of the first frame after ENABLE was set waited 2 cycles``.
   * - ``SAT`` cleared in the cycle of its set event (clear over set)
     - white-box bench, run ``registers``: ``register_priority_check.sv:36: Assertion
       failed ... register priority: SAT set in the cycle of its clear reads 0``. The
       sign-off coverage check, with the white-box bench, failed on the same line. The
       testbench of ``design.json`` passes, because only the trial in which the events
       meet changes (the first kept event moves from 3 to 4 cycles).
   * - the same for ``ORDER`` alone
     - white-box bench, run ``registers``: ``register_priority_check.sv:41: Assertion
       failed ... register priority: ORDER set in the cycle of its clear reads 0``
   * - a ``CTRL`` write ignored in the cycle of ``block_start``
     - white-box bench, run ``registers``: ``register_priority_check.sv:46: Assertion
       failed ... register priority: CTRL write of ENABLE 0 in the cycle of a block
       start left ENABLE at 1``. Testbench of ``design.json``: ``ENABLE written 0 with
       the block start moved by 4 cycles: register 000 reads 00000001, expected
       00000000``, then east beats of the block that ran on.
   * - none, before the ``ORDER`` event and the ``ENABLE`` sweep were added to the
       register run
     - white-box bench, run ``registers``: ``register_priority_check.sv:66: Assertion
       failed ... register priority: no ORDER event met its clear``, and line 68 for the
       ``CTRL`` write

What is not checked
-------------------

- The vector port rule cycle by cycle and the two meetings at the registers are checked
  only by the white-box bench, on the RTL. Sign-off runs it in the coverage check, not in
  the bench check, not on netlists, and without effect in the mutant check. At the ports
  the register run sees only the order of the ``STATUS`` events around a clear and the
  outcome of each ``ENABLE`` trial, and the vector port is held to the rule only in row
  0 of the first frame after ``ENABLE`` is set.
- The vector port check reads ``s``, the pending write, the core reset and ``ENABLE`` from
  the design. A fault in one of them that ``bvec_ready`` follows is not caught by it, and
  is seen only where it changes an east beat or that first row.
- ``ENABLE`` meets a block start only as a write of 0, at block (0, 0) of a frame of 1 x 2
  blocks. A write that leaves ``ENABLE`` at 1 in a block's slot 0 is not made.
- After a core reset only the first 8 blocks of the frame at the reset size are sent and
  checked. A full 160 by 90 frame would take about 1.6 million cycles.
- Between frames, the luma frame start waits for the vector lead, so no luma beat is
  offered in the first cycle after that reset.
- The cycle in which a ``CTRL`` write takes effect is not visible at the ports, so the
  east stream may drop a beat that it offers while ``ENABLE`` is being written 0, and the
  bench does not require a particular beat to be the last one sent.
- A transfer that the slave would start without its hold-off after a core reset still
  completes normally in zero-delay simulation, because the core's eight-cycle wait for a
  low request ends in time. The hold-off is seen only as the earliest edge at which a
  transfer is taken.
- Apart from the register run's trials at block (0, 0), ``ENABLE`` is written 0 only
  twice, in one place of one frame each (``stalls`` and ``enable_row``), and never during
  a core or control reset. After the drop the frame size is always the same.
- The tie-break margin of the later revision, scan and clock gating.
- Frame heights above 5 rows, and frames of 160 blocks beyond 3 rows.

Mutants that survive
--------------------

The sign-off draw on commit b522bf7 caught 28 of 30 general mutants and 17 of 20 in
control logic, above the bars of 26 and 14; the draw on commit 721d7ab (the output
buffer's one-hot read select) caught the same counts and left the same five survivors.
With the check of row 0 of the first frame the same draw catches 18 of 20 in control
logic. ``rows_ahead == 2`` stuck at 1 in the vector input's room check is caught: it makes
``bvec_ready`` refuse the vector after the last one of a row for a cycle, which that check
sees in 8 runs (first in ``core_reset +where=strip``). The vector port check of the
white-box bench fails on it in 10 runs, but the mutant check cannot see that (see above).

For each of the four survivors no port-level difference was found in zero-delay
simulation, and probes with assertions in a scratch copy of the RTL confirmed it over all
eleven runs:

- ``u_fetch.stage2_read`` without reset. Its input is cleared whenever ``ENABLE`` is 0
  and its source has a reset, so it differs only from the reset edge to the next clock
  edge, while the banks' read enables it feeds are held in the same reset.
- The lane mask of lane (0, 0) stuck at 1 (``u_lanes.masked``). A masked lane's
  difference lands in a sub-block outside the block or outside the candidate's region,
  and no compare reads those sums.
- The store condition of ``E``'s sum for sub-block (3, 1) stuck at 1. ``E``'s last step
  adds nothing to that sub-block and later slots have their masks at 0, so the stored
  value stays equal until the compare reads it.
- Bit 4 of the ready-beat count of output buffer 1 stuck at 0. The bit is 1 only at a
  full count of 16, which nothing increments further before the next block reloads it.

Release 1.1 moves about 4,700 flops behind clock gates of their own and removes their hold muxes, so
the draw changes. On the gated RTL (commit 0744980, and again at 14bd8a2 with the east
registers gated by halves) it caught 27 of 30 general mutants and 18 of 20 in control
logic, above the bars. Two of the survivors are the old ones in
``u_fetch.stage2_read`` and ``u_lanes.masked``, and the ready-beat bit is the third,
as above. Two are new:

- The test enable of one differences-of-B gate stuck at 0 (``mvr_clock_gate``). It shows
  only while ``scan_mode`` is high, which no run of the functional testbench drives. The
  scan shift simulation of every netlist (``tests/scan``) needs every gate open and would
  lose the chains through that gate's flops.
- ``ENABLE`` low stuck at 0 in the enable of the vector store's column gate
  (``pending_write || !enable``). It differs only when ``ENABLE`` is cleared while a row of
  vectors is partly stored, which no run did then. 1.0's synchronous clear had the same
  gap. The ``enable_row`` run now catches it (below).

With that change in a scratch copy of the RTL, the column count keeps the 7 columns of
frame 0's row 1 across the drop in ``enable_row``. The store then takes row 0 of frame 1
as complete after its fifth vector, and the fetch reads ``S`` of block (0, 0) before it is
written. The run fails with ``vector 9 of the first frame after ENABLE was set waited 3
cycles`` and with east mismatches in beats 11 to 15 of block (0, 0) of frame 1, and the
other eleven runs pass. The sign-off draw with ``enable_row`` in the bench has this
mutant among its control mutants and counts it caught by that run. It caught 27 of 30
general mutants and 19 of 20 in control logic. The survivors are the test enable of the
differences-of-B gate, ``u_fetch.stage2_read`` without reset, ``u_lanes.masked`` and the
ready-beat bit, as above. Lines were covered to 100% (972 of 972) and branches to 99.7%
(398 of 399).

With the ``ENABLE`` sweep in ``enable_row`` (commit c9a055a, runs R14 and R15) both revisions'
draws caught 27 of 30 general mutants and 19 of 20 in control logic, with the same four
survivors. Lines were covered to 100% (974 of 974 in the base, 1,025 of 1,025 in the
revision) and branches to 99.8% (400 of 401, and 411 of 412).

Tie-break revision
------------------

The revision's testbench keeps eleven of the base's runs at margin 0 (the registers run
now expects ``CTRL`` bits 7:4 to read back) and adds ``+test=tie_break``. The sign-off
allows a bench twelve runs, so the base's ``enable_row`` is the last part of
``tie_break`` there, unchanged. It catches the column-gate mutant in the revision's draw
too, which caught 27 of 30 general mutants and 19 of 20 in control logic with the same
survivors as the base. Before that part was added, ``tie_break`` took 1.3 to
2.3 s in the sign-off runs (4.0 to 5.9 s for all twelve, against 40 s). With the
``control_reset`` part it took 2.6 to 2.9 s (7.8 to 9.0 s for all twelve) while the
machine was busy with other work and the other runs were slower as well. The part alone
takes about 0.2 s. Its expected data comes from the reference model at each frame's
margin. ``model/gen_cases.py`` writes the ``tie_*`` cases, each with a ``_margin.hex``
file that gives the margin of every frame. Most of them are sparse. The luma is flat, and
single next-frame pixels are raised so that chosen compares get chosen errors. The
generator stops if a wanted situation is missing. These are differences of margin-1,
margin and margin+1 at both levels that decide the winner, three candidates within the
margin, equal distances, and equal errors at margin 1. For every one of the 20 compares,
each of the 4 ordered candidate pairs and every bit from 16 up, there must also be a
candidate a little over a power of two above the only one within the margin, and its win
must change the block's output (432 of 432).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - part
     - what it checks
   * - ``registers``
     - ``CTRL`` reads back bits 7:4 and bit 0 for all 16 margins and with byte strobes; a
       control reset alone keeps 0xF1, and a core reset alone gives 0x01
   * - ``margins``
     - ``tie_margins`` (margins 1, 6, 15) and ``tie_far`` (9, 12, 7), each written
       between frames and read back; every block must equal the model; a control reset in
       mid-frame at margin 15
   * - ``switch``
     - a margin written in mid-frame at full rate, then 72 blocks, each with its last
       needed beat released between 72 cycles before and 45 after the start of a write of
       the other margin. Each block must match the model at one of the two margins, from
       a write that the port events allow (old if its first beat left before the write
       was taken, new if its last needed beat came after the response), and in block
       order
   * - ``workload``
     - ``tie_workload`` at margin 6 prints ``FIGURE block_cycles`` (110),
       ``latency_cycles`` (68), and ``sustained_start_ns`` and ``sustained_end_ns`` for
       the power window
   * - ``core_reset``
     - a core reset in mid-frame at margin 15: the first access reads ``CTRL`` 0x01, and
       the frame that follows must come out at margin 0 (all 8 blocks differ at 15)
   * - ``control_reset``
     - ``tie_switch`` twice at margin 3, paced at one strip per 110 cycles, with 28 trials
       in which a control reset alone cuts a ``CTRL`` write of the other margin. The reset
       falls a quarter of an ``aclk`` period later in each trial, from 1.1 ns after the
       write is offered to 116 ns, which is past its response. The read in the first cycle
       after the reset must return the old or the new margin, the old one if the write was
       never taken and the new one if its response was offered. Every block whose last needed
       beat follows the rise of ``aresetn`` and whose first east beat leaves before the
       next write is offered must match the model at the margin read back. The other
       blocks follow the rule of ``switch``, with a cut write that the read shows as taken
       counted as answered at the rise
   * - ``enable_row``
     - the base's ``enable_row`` run, at margin 0

In the ``control_reset`` part, 6 trials cut the write before its handshake, 16 after it
with no response yet and 6 with the response offered. One of the 16 kept the old margin
and the rest took the new one. 49 blocks were bound by the end of a reset, 9 at a margin
that the cut write left as it was and 40 at one that it set, and the nearest of them had
its last needed beat one cycle after the rise. The part fails if the sweep misses one of
these outcomes, or if no block is bound at a margin left as it was or at one that a cut
write set.

Each check was seen to fail once. Against the base RTL, which ignores the margin, every
part fails (``+part=`` runs one part alone):

- ``CTRL after writing ffeca81c: register 000 reads 00000000, expected 00000010``
- ``CTRL after the control reset alone: register 000 reads 00000001, expected 000000f1``
- ``CTRL after a control reset 1.1 ns into a write of 000000c1 answered 00 with 00000001,
  expected 00000031 or 000000c1``
- ``east mismatch in tie_margins frame 0 block (0,3) beat 7`` and ``block (0,2) of
  tie_switch matches the model at none of its margins``

Four checks need a bad input that the base cannot give, so we used a temporary copy of
the bench for them. With responses recorded 400 cycles early, the run gave ``margin
changed at a block start: block (0,0) of segment 0 (...) used no margin of writes 4 to
1``. With the sweep moved past the response, it gave ``the sweep did not cross the point
where a block takes up the margin``. With the core reset left out, it gave ``CTRL after
the core reset alone: register 000 reads 000000f1, expected 00000001``. With a cut write
taken as lost even where the read showed it, the ``control_reset`` part gave ``block (1,5)
of segment 0 (last needed beat 2775) does not match margin 3, which CTRL read back after
the control reset that ended at cycle 2730``, and the same for 18 more blocks. Flat
frames make the generator stop with ``tie_margins misses: margin 1 L1 margin-1; ...``. A
surviving mutant (bit 7 of a sub-block's H-V difference stuck at 0) led to ``tie_far``
and is now caught by this run.

The following is not covered:

- The run uses aclk phase 0. The port-event bounds assume that aclk edges fall between
  clk edges.
- At full rate the bounds leave about four blocks open. Only the sweep pins the switch
  to one offset (-48 old, -47 new).
- A block that mixes two margins is seen only if the sweep's one-cycle steps hit the two
  cycles between the quadrant and sub-block compares, and only in the 26 to 29 of 36
  blocks where a mix changes the output.
- There is no core reset during a ``CTRL`` write, no margin write while ``ENABLE`` is 0
  with traffic, and no gate-level run.
- The control reset trials use one pulse width at aclk phase 0, and only one of them
  (1.1 ns after the handshake's edge, before the core's synchroniser sampled the request)
  cuts a taken write that never reaches the core. The ports do not show when the core
  took the write. A block's quadrant compare comes about 50 cycles after its last needed
  beat, so a write that reached the core up to that long after the rise would still
  pass.
- Far gaps are tested only from bit 4 up and only above the lowest error. Throughput and
  latency are measured at margin 6 alone.
