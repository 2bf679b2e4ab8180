Tillite-MVR verification
========================

The top-level testbench ``tb/tillite_mvr_tb.sv`` drives ``tillite_mvr`` through its ports
only, the way the chip does: the west luma and vector streams, the east sink, the
AXI4-Lite master and both resets. It checks every east beat against expected data from
the reference model, and a set of port rules is checked in every cycle of every run. The
sign-off tool builds it with Verilator and runs it once per entry of the bench's plusargs
in ``design.json``, with ``+period_ns=8.51`` added.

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
   * - ``restart_small``
     - 6 x 2
     - 3
     - frames before a core reset
   * - ``restart_big``
     - 160 x 90
     - 1
     - the first 8 blocks of a frame at the reset size (3 image rows, 2 vector rows)

The generator checks that block (1, 1) of ``vectors`` works out as the specification's
example (``B`` wins sub-block (0, 0) and pixel (0, 0) gets the median (4, 6)). The data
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
       ``SAT`` and ``ORDER``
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
- ``STATUS`` write-one-to-clear for each bit, and one ``SAT`` event moved in single
  cycles across a clear
- a write and a read offered in the same cycle (the read returns the new value)
- a write address offered alone for 12 cycles, which must wait for its data
- that no stream beat is taken while ``ENABLE`` is 0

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

The read and write of one window word in the same cycle is checked by the assertion in
each window bank, not by the testbench. The output buffer's one-hot read select is
checked against its beat counter by an assertion in the verify and pack stage on every
``clk`` edge out of reset; with the select rotated the wrong way it failed in the nine runs
that fill a buffer (commit 721d7ab).

Results
-------

All eleven runs pass on the RTL. They take about 3 s together. The workload gives
``block_cycles`` 110 and ``latency_cycles`` 68, both as the model predicts.

Every check added to a run was seen to fail once, in a copy of the testbench with the
expectation inverted. The mutant check of the sign-off tool catches the loss of the luma
tag error from ``ORDER`` (run ``vectors``) and a slave that starts a transfer without its
hold-off after a core reset (the hold-off rule above, in ``core_reset`` and ``axi_sweep``).

What is not checked
-------------------

- Whether a ``STATUS`` set event in the very cycle of its clear wins. The cycle in which
  the core performs an access is not visible at the ports. The register run instead
  moves one ``SAT`` event in single cycles across a clear and checks that the outcome
  changes from cleared to kept exactly once.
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
- ``ENABLE`` written 0 only once, in one place of one frame, and never during a core or
  control reset.
- The tie-break margin of the later revision, scan and clock gating.
- Frame heights above 5 rows, and frames of 160 blocks beyond 3 rows.

Mutants that survive
--------------------

The sign-off draw on commit b522bf7 caught 28 of 30 general mutants and 17 of 20 in
control logic, above the bars of 26 and 14; the draw on commit 721d7ab (the output
buffer's one-hot read select) caught the same counts and left the same five survivors.
For each survivor no port-level difference was found in zero-delay simulation, and
probes with assertions in a scratch copy of the RTL confirmed it over all eleven runs:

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
- ``rows_ahead == 2`` stuck at 1 in the vector input's room check. It makes
  ``bvec_ready`` refuse a beat for one cycle after the last vector of a row; since the
  vector stream runs ahead of need, no output changes. Catching it needs a check of the
  exact cycle in which the vector port stalls at a row end, which the bench does not
  model.
