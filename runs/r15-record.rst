R15: record run with a clock tree without dummy loads and a mend stage that moves only its own cells
=====================================================================================================

R15's GDS breaks the kit's NW.b and M2.b rules where the back-to-back SRAMs meet, which
sign-off's drc does not judge; run R16 lays the pairs a row apart.

Run R14 laid out the RTL of commit 0276306 and missed three targets: the power goals of
both revisions (78.304 mW against 78.1 in the base, 79.258 against 79.2 in the revision),
the base's one-cycle margin (1.482 ns at slow, against 1.5) and, in the revision, the
``dont_touch`` of 213 spare tie nets. R15 is the same RTL laid out again with three flow
changes, one for each miss.

Causes and fixes
----------------

**Power.** The tree builder added 475 dummy loads (``clkload*``) to R14's tree, which drew
1.35 mW at sign-off. Trial V20 built the tree stage of commit eea5b6b, which passes
``-dont_use_dummy_load``, on R14's placement. On placement estimates the ``clk`` skew at
slow was 0.718 ns against R14's 0.719, the insertion and the timing before repair were
the same, and the clock group's power at typical on default activity fell from 28.3 to
26.4 mW.

**One-cycle margin.** The mend stage (``flow/hold_mend.tcl``) makes its changes inside an
incremental global route, and the end of that route legalizes every cell. The SRAM pin
buffers and delay cells are placed on top of existing cells, so that legalisation moved
the cells beside them, and their wires were routed again. One was ``wire15055``, the
buffer between the hold cell ``hold22903`` and ``u_win_next_3`` ``B_ADDR[7]``. It moved by
one row, and the rerouted net from the delay cell to it grew from 0.075 to 0.120 pF. That
took the one-cycle path from 1.816 ns of slack on the repaired extraction to 1.482 ns.
Since commit 27929c2 the stage legalizes its own new cells, with every other cell held,
before the route ends. It also notes each cell's place at its start and routes again the
nets of any other cell that moved (FLW-0081).

Trial V21 ran the mended stage on R14's repaired base, with the final stage after it:

- No cell but the step's own moved (FLW-0082).
- The one-cycle path read 1.639 ns at slow on the flow's extraction.
- Setup was +0.457 ns, and hold at fast +0.098 ns.

The same stage without the early legalisation, run beside it, reported FLW-0081 on
1,279 cells, among them a buffer below a clock gate (``clkbuf_gated_16720717``).

**Spare tie nets.** Commit 04f77fb: the ECO's repair step releases only the nets that it
held itself (trial V19, in R14's record).

How it was run
--------------

In a clone (``/work/r15``, build folder empty at the start, ``THREADS=8``) at commit
27929c2:

1. ``make final``, 22:31 to 00:03 (24 to 25 December 2026).
2. ``make eco-synth THREADS=2`` beside it, 22:56 to 22:57.
3. ``git pull`` to e7a3d3b at 23:04. The commits after 27929c2 change documents, the
   run table and ``signoff/pending`` (the power rows taken out), none of them an input
   of a layout stage.
4. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 00:03 to 01:50, which found
   the base built and ran the base's checks beside the revision's ECO steps.

Base
----

The stages repeat R14's up to the tree's clock_tree_synthesis step. The tree has 490 leaf
buffers, as in R14, and no dummy load. The mend stage buffered 184 SRAM inputs, resized
four cells for setup, placed 32 delay cells and two diodes, and found no cell moved but
its own; it routed 3,392 nets again. On the flow's final extraction, setup was +0.458 ns
at slow and the one-cycle path had 1.760 ns.

Sign-off ended::

    SIGNOFF PASS tillite_mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ================  ================
figure                              R14               R15
==================================  ================  ================
power on the workload, typical      78.304 mW         76.337 mW
clock network                       29.17 mW          27.21 mW
sequential, combinational, SRAMs    17.25, 9.27,      17.25, 9.26,
                                    22.62 mW          22.62 mW
setup at slow, typical, fast        +0.356, +2.030,   +0.458, +2.325,
                                    +2.933 ns         +3.146 ns
hold at slow, typical, fast         +0.306, +0.180,   +0.317, +0.157,
                                    +0.100 ns         +0.064 ns
one-cycle path at slow (margins)    1.482 ns          1.760 ns
``clk`` skew at slow (sign-off)     0.703 ns          0.699 ns
placed cells, cell area             50,297,           49,746,
                                    916,758 um2       909,675 um2
utilisation                         56.79%            56.56%
static drop, VDD and VSS            1.10, 1.07 mV     1.11, 1.05 mV
==================================  ================  ================

The size is R14's (34,287 logic cells, 43,372 after synthesis), since the RTL is the
same. Mutants 27 of 30 and 19 of 20, lines 100% and branches 99.75%.

The project's checks all passed: floorplan 56 of 56; scan shift through 8 chains of 7,022
flops (989 to 994 on ``clk``); four-state simulation of the RTL, the netlist and the
layout (5,165, 5,164 and 5,164 checks); clock targets 8 of 8 (``clk`` skew 0.690 ns at
slow on the check's extraction, at most 0.851; room for 535 more loads beside the level
select, at least 94); margins at every corner (one-cycle path 1.760, 4.264 and 5.694 ns;
hold at the window address pins +0.317, +0.157 and +0.064 ns); and the spare check (71
clusters, largest distance from a logic cell to a full cluster 136.3 um, 2,272 of 2,272
spare pins with router access, 0 failures).

Revision
--------

The four ECO steps on R15's base: the netlist step's patch has 183 endpoints and 12,619
cells in their cones; the repair step routed 15,312 nets again; the mend step placed 278
delay cells and 72 diodes and routed 4,036 nets again; the fourth step changed 35 cells
for SRAM pins and setup, placed 9 delay cells and routed 3,258 nets again. Both mend
steps found no cell moved but their own. Scan chains of 1,001 to 1,006 flops on ``clk``
and 79 on ``aclk`` (7,116 flops).

Sign-off ended::

    SIGNOFF PASS tillite_mvr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ================  ================
figure                              R14               R15
==================================  ================  ================
power on its workload, typical      79.258 mW         77.280 mW
clock network                       29.62 mW          27.62 mW
sequential, combinational, SRAMs    17.70, 9.35,      17.72, 9.35,
                                    22.59 mW          22.59 mW
setup at slow, typical, fast        +0.293, +2.270,   +0.337, +2.323,
                                    +3.141 ns         +3.152 ns
hold at slow, typical, fast         +0.326, +0.185,   +0.319, +0.184,
                                    +0.094 ns         +0.096 ns
one-cycle path at slow (margins)    +0.404 ns         +0.337 ns
``clk`` skew at slow (sign-off)     0.691 ns          0.709 ns
placed cells, cell area             57,049,           56,578,
                                    986,502 um2       980,767 um2
utilisation                         59.01%            58.83%
cells added, moved, resized,        11,134, 21, 39,   11,175, 15, 27,
removed                             4,449             4,408
static drop, VDD and VSS            1.17, 1.08 mV     1.16, 1.05 mV
==================================  ================  ================

``frozen`` passed 6 of 6 and ``goals`` 7 of 7 (at most 12,317 cells added and 150
moved, power at most 79.2 mW). The size is R14's (40,188 logic cells, 50,757 after
synthesis). Mutants 27 of 30 and 19 of 20 with the base's four survivors, lines 100% and
branches 99.76%.

The project's checks all passed: the ten SRAMs at their base places (10 of 10); scan
shift through 8 chains of 7,116 flops; four-state simulation (5,165, 5,164 and 5,164
checks); clock targets (``clk`` skew 0.699 ns at slow on the check's extraction); margins
(one-cycle path +0.337, +3.452 and +5.157 ns; hold at the window address pins +0.490,
+0.259 and +0.136 ns); and the spare check, with its 213 tie nets ``dont_touch`` and 0
failures (the base's 852 spare cells, 0 missing or changed).

``signoff/pending`` held only the project's rows for the margins and the spare check
while both runs signed off; neither is a sign-off item. Both checks passed, and the rows
are removed.

Left open
---------

- ``make antenna-strict``, ``make fast-ir`` with ``make current-density``, the hand-off
  views and ``make slow-ir`` were not run on R15.
- The base's hold slack at fast, +0.064 ns at ``u_win_prev_2`` ``B_ADDR[3]``, is below
  R14's +0.100 ns. The mend stage's own report after its changes read +0.056 ns at fast,
  under the 0.1 ns floor of its hold rounds. Those rounds time each delay cell where it
  is inserted, before legalisation moves it, which is the likely cause; it was not traced.
