Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only
the statement of work and the plan. Each finding below is a concrete case that broke the
plan, with the fix that the specification now carries and the test or run that covers
it. A second round of cases, found by reading the plan after the first, follows in the
same form (S1 to S5).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Row turn: with one strip per block, blocks near the row end wait for strips that
       never come; with padding strips and the old release rule the 12-slot ring
       deadlocks or overwrites strips still being read.
     - high
     - Strips numbered in stream order, a slot released only when the last block that
       reads it has issued its last read, edge columns replicated by the read path.
       Padding strips (S2) are dropped by the loader and use no slot.
     - bench runs ``widths`` (1, 2, 12, 13 blocks) and ``workload`` (160 blocks); the
       same-word assertion in every window bank
   * - R2
     - One-cycle path: the address precomputed for "winner B" uses B itself, but the
       pixel needs median(B, N, W), so the patch is read from the wrong lines.
     - high
     - Corners are read first; each corner's three possible medians and their
       addresses are registered at the banks, and the level-2 winner selects among them.
       The other 60 pixels use a pipelined median and address path.
     - bench run ``vectors`` (distinct B, N, S, W, E in both components); the one-cycle
       path reported at every placement
   * - R3
     - Odd vector components halve the complete pairs per read, so level 1 needs 40
       reads and the block more than 103 cycles.
     - high
     - ``dp = -floor(v/2)``, ``dn = ceil(v/2)``. The held-read alignment was not
       built; the fixed 40-read schedule gives 110 cycles a block, inside the limit of
       128, and the miss against 103 is recorded.
     - bench run ``vectors`` (even, odd, mixed); ``FIGURE block_cycles`` of ``workload``
   * - R4
     - A core reset alone loses the luma alignment for good, since nothing marks a frame
       start.
     - high
     - ``luma_tag[6]`` marks the first beat of a frame; after a core reset both inputs
       drop beats until a frame start (with matching parity, S1) and ``RESTART`` is set.
     - bench run ``core_reset`` (mid-strip, mid-row, between frames)
   * - R5
     - Out-of-range vector codes read strips that the loader may be writing, or wrap
       vertically.
     - medium
     - Components saturated to +-32 and +-16 at the vector input, with the sticky
       ``SAT`` bit.
     - bench run ``vectors`` (+63, -64, +31, -32 and the vertical codes)
   * - R6
     - The core reset reaches the AXI4-Lite side unsafely: through a plain synchroniser
       a transfer can still be accepted, and an asynchronous copy races the state.
     - medium
     - Replaced by the fixes of S3 and S4: the AXI4-Lite flops are reset by ``aresetn``
       alone, and a synchronised copy of the core reset lowers ready and answers pending
       requests with ``SLVERR``.
     - bench run ``axi_sweep`` (every ``aclk`` phase around both edges of both resets);
       crossings check in sign-off
   * - R7
     - The later tie-break rule has no defined winner among three candidates inside the
       margin.
     - medium
     - Lowest error first, then the nearest to the parent among those within the
       margin, equal distances in the fixed order; the margin resets to zero.
     - ECO revision (not built yet); the reserved field reads 0 in run ``registers``
   * - R8
     - The north row of macros and the outline do not fit as estimated, and utilisation
       measured on the synthesised netlist misses tie cells and scan flops.
     - high
     - Utilisation measured after global placement of the RTL-freeze netlist, on all
       placed cells and macros; the north gap takes the remaining width.
     - floorplan check in CI; the placed run that fixes the outline
   * - R9
     - The select phases were left out of the cycle count.
     - medium
     - The schedule counts six idle slots between level 1 and the pixel phase.
     - ``FIGURE block_cycles`` against the model's count
   * - R10
     - Lanes beyond 16 have no work, since one read holds at most 16 complete pairs.
     - low
     - ``LANES`` is 16; the planned size is corrected from the first synthesis.
     - first synthesis cell count in the run records

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset after the vector stream has entered frame k+1 and before the luma
       has: each input locks on its own next frame start, so luma k+1 is paired with
       vectors k+2.
     - high
     - Frame parity in ``bvec_data[15]`` and in bit 0 of the luma frame-start beat; the
       loader locks only on the parity that the vector input locked on.
     - bench run ``core_reset``, case at the frame boundary
   * - S2
     - The last three blocks of a row have no strip ``c+3``, become ready with block
       ``W-4`` and leave up to about 390 cycles after their last input.
     - high
     - The upstream sends three padding strips after each row, which the loader counts
       and drops, so every block has its own strip ``c+3``.
     - ``FIGURE latency_cycles`` of ``workload`` (paced source, all blocks)
   * - S3
     - An asynchronous copy of the core reset clears a valid AXI4-Lite response or races
       an address handshake at an ``aclk`` edge.
     - high
     - No AXI4-Lite flop is reset by the core reset; a synchronised copy lowers ready
       and answers pending requests with ``SLVERR``; responses stay valid until taken.
     - bench run ``axi_sweep``
   * - S4
     - A core reset pulse shorter than an ``aclk`` period is missed by a plain
       synchroniser, and the handshake hangs.
     - high
     - The synchronised copy is taken from a reset synchroniser on ``aclk`` fed by
       ``rst_n``, which holds any pulse for at least one ``aclk`` edge.
     - bench run ``axi_sweep``, one-cycle ``rst_n`` pulse during a write
   * - S5
     - With an odd frame height, row 0 of the next frame lands on a live row of the same
       vector SRAM.
     - medium
     - SRAM and row slot are chosen from a row count that runs on across frames.
     - bench run ``widths`` with an odd height

Tie-break revision
------------------

The revision's plan (the specification's section on the tie-break revision) was reviewed
before its patch was written, by a reviewer who had no part in it and read only the
statement of work and the specification. The rule itself held in every case worked
(equal errors, margin 15, three candidates within, equal distances, a candidate equal to
the parent, a difference equal to the margin, the worked examples, a core reset and a
control reset alone with a margin set, a read during the write's crossing). Four
findings held:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The logic was described as testing each difference against ``m`` and ``-m``. At
       ``m = 0`` errors 12, 12, 14 leave no candidate within the margin, where the base
       rule gives the parent.
     - medium
     - At ``m = 0`` the compare takes the base's choice from the signs of the three
       differences; only ``m >= 1`` uses the margin tests.
     - the eleven base runs on the revision's RTL at margin 0; equivalence of the ECO
       netlist with the revised synthesis
   * - T2
     - "Copies the margin at its quadrant compare" read as a copy that the quadrant
       compare itself reads: a write between two blocks' slot 44 gives the old margin at
       level 1 and the new at level 2.
     - medium
     - The quadrant compare reads ``CTRL.MARGIN`` itself, and the same value is copied
       at the end of slot 44 for the sub-block compares of slot 46.
     - run ``tie_break``, margins written in mid-frame and near a block start
   * - T3
     - The size of the change was not estimated. A count of the tests, distances and
       compares gives well over a thousand cells against the statement's 80 gates and
       four flops.
     - high
     - The specification states the new flops and the order of the logic, and the count
       from the patched synthesis goes into the revision's run record.
     - the revision's run record
   * - T4
     - A control reset during a ``CTRL`` write gives no response, so no port event bounds
       which blocks use the new margin.
     - low
     - Such a write reaches the core, if at all, before ``aresetn`` rises, so blocks whose
       last needed beats follow the rise use the value that a later read returns.
     - run ``tie_break``, part ``control_reset`` (a control reset swept across a ``CTRL``
       write in mid-frame)

Clock gating (release 1.1)
--------------------------

The specification's section on clock gating, with the RTL and the first trial layout of
the gated design (run G1 up to global route), was reviewed in the same way by a reviewer
who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The tree builder balances the 179 gates' clock pins as sinks of their own, without
       the trees below them. In G1 the flops behind the small gates of ``u_fetch`` and
       ``u_select`` were clocked at 2.97 to 3.19 ns and the output buffer's entries at up
       to 3.73 ns at slow, a spread of 0.87 ns after global route against the project's
       bound of 10% of the period (0.851 ns), with 1,704 hold buffers at the tree stage.
     - high
     - After the tree, each gate whose flops are more than 0.1 ns ahead of the free flops
       gets buffers in front of its clock pin (``flow/cts.tcl``). In a tree-stage trial
       the spread fell to 0.589 ns.
     - clock targets on each final database; runs R8 and R9
   * - G2
     - ``u_fetch.input_data``, the west vector port's register, sat behind a gate clocked
       0.53 ns ahead of the mean, over sign-off's bound for port registers.
     - medium
     - The same balancing put it 0.05 ns from the mean in the trial.
     - sign-off's ``clocks`` check
   * - G3
     - The margin check and the one-cycle report started only at the level select's
       registers. The sub-block compare also reads the lane array's stored sums, now on
       gates of their own, and that path had 1.753 ns where the select's had 2.689 ns.
       Release 1.0 ended 5 ps short of 1.5 ns on it.
     - medium
     - The check and the reports start at every register outside the window banks, and
       repair works to 1.6 ns.
     - margins of the base on each corner
   * - G4
     - The plan gave a gate's clock lead over its flops as 0.3 to 0.5 ns. It measured 0.48
       to 1.09 ns at the tree stage of G1, and the gate needs 0.34 to 0.5 ns of setup.
     - low
     - The specification gives the measured figures. Every enable met setup with 0.48 ns
       or more in G1.
     - the flow's clock gate report at every stage
   * - G5
     - The ECO gave a new flop the clock that clocks most of its unit's flops. In
       ``u_select`` the free clock led the sub-block winners' gate by 84 to 76 flops, so a
       few more kept winners would have put the distance registers behind that gate.
     - low
     - The patched synthesis names each new register's clock, and the ECO joins it to a
       leaf of exactly that clock. Only free-clock leaves count as room in the clock
       targets.
     - the revision's equivalence and bench on its netlist; clock targets
   * - G6
     - The plan said that the register file's fields are under eight flops each. The frame
       width and height (8 flops each) and the block count (32) pass the gating rule.
     - low
     - They stay ungated, because the tie-break patch edits the register file, and the
       specification gives that reason and their saving (about 0.4 mW).
     - none
   * - G7
     - The study record G0 had no figures for the revision.
     - low
     - The revision's release 1.0 database was rebuilt and its power measured.
     - run record G0
   * - G8
     - With every gate's test enable on ``scan_mode``, scan capture holds the gates open
       and cannot observe a fault in their enable logic, which in 1.0 drove hold muxes.
     - low
     - None: the statement of work sets no fault coverage, and a gate open in test is the
       plan's rule. The specification states it.
     - none
