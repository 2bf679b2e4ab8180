Runs
====

One row per run that decided something. Timing is at the slow corner
(slow_1p08V_125C, 5% derates, 250 ps setup uncertainty on ``clk``); placed figures use
placement parasitics. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - ``clk`` WNS (ns)
     - ``clk`` TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - S1
     - RTL of commit b0940e8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 634,702 logic, 748,117 with buffers
   * - P1
     - RTL of b0940e8, placement without repair
     - global and detailed placement
     - -8.572
     - -904.2
     - not run
     - not run
     - not run
     - 739,589
   * - P2
     - commit bcee2c6 (placement with repair)
     - placement, repair_design and repair_timing
     - -0.823
     - -3.393
     - not run
     - not run
     - not run
     - 739,589 before repair
   * - P3
     - commit 38b174a (input registers, select copies)
     - placement, repair_design and repair_timing
     - -0.016
     - -0.030
     - not run
     - not run
     - not run
     - 766,266 before repair
   * - P4
     - commit b522bf7, CI run
     - placement, repair with the one-cycle margin
     - -0.016
     - -0.030
     - not run
     - not run
     - not run
     - 766,339 before repair
   * - R1
     - commit ae57d81
     - routed, filled, GDS; sign-off groups
     - -1.679
     - -86.43
     - -0.046 at fast
     - 0
     - 0 router; DRC and LVS clean
     - 912,057 after routing
   * - E1 to E4
     - R1's routed database, repair stage in development
     - routed-database repair, one or two rounds
     - -0.662 after E3; +0.195 after E4
     - -6.298 after E3; 0 after E4
     - +0.005 at fast after E4
     - n/a
     - 0 router
     - n/a
   * - R2
     - RTL of 6dccf8f (freeze), flow of dc37a4a
     - routed, two repair rounds, GDS; whole sign-off run
     - -0.079
     - -0.079
     - +0.001 at fast
     - 0
     - 0 router; DRC and LVS clean
     - 918,636 after routing
   * - R3
     - RTL of 721d7ab, flow of cc4d278
     - ``make signoff`` from an empty folder; two repair rounds; whole sign-off run
     - -0.066
     - -0.129
     - -0.001 at fast
     - 0
     - 0 router; DRC and LVS clean
     - 915,096 after routing
   * - R3b
     - R3's routed database, repair of 6edebc0
     - one repair round; the second stopped (GRT-0703)
     - +0.062 after round 1
     - 0 after round 1
     - -0.040 at fast after round 1
     - n/a
     - n/a
     - n/a
   * - R3c
     - R3's routed database, repair of 9a5ef01
     - one repair round, GDS; whole sign-off runs
     - +0.275
     - 0
     - +0.019 at fast
     - 0
     - 0 router; DRC and LVS clean
     - 922,889 after routing
   * - R4
     - commit 23d62d0, ``make signoff`` from an empty folder
     - GDS; whole sign-off and the project's checks; SIGNOFF PASS
     - +0.275
     - 0
     - +0.019 at fast
     - 0
     - 0 router; DRC and LVS clean
     - 922,889 after routing
   * - V1 to V4
     - tie-break ECO on R3c's database, commit c3a47d7 and later edits
     - ECO netlist, repair; detailed route in V2, then a crash in antenna repair
     - V2 +0.206 as repaired
     - n/a
     - V2 -0.069 at fast, as repaired
     - not read
     - V2 0 router
     - n/a
   * - V5
     - tie-break ECO inside R4's ``make signoff``, commit 23d62d0
     - repair and detailed route, then a crash in antenna repair
     - +0.029 as repaired
     - 0
     - -0.069 at fast, as repaired
     - not read
     - 0 router
     - n/a
   * - V6
     - tie-break ECO on R4's base, commit 7443c8d
     - GDS and a whole sign-off run; 10,756 new nets unrouted
     - void (nets without wires)
     - void
     - void
     - not read
     - 0 router; ``parasitics`` and ``electrical`` fail
     - 1,007,729 um2 with 10,756 nets unrouted
   * - R5
     - commit c9d5c75, ``make signoff`` from an empty folder
     - GDS; whole sign-off and the project's checks; SIGNOFF PASS on the base; databases
       equal to R4's
     - +0.275
     - 0
     - +0.019 at fast
     - 0
     - 0 router; DRC and LVS clean
     - 922,889 after routing
   * - V7
     - tie-break ECO on R4's base, commit c9d5c75 (whole global route in the repair step)
     - repair and detailed route, every net routed; mend stopped
     - -0.724 extracted (+0.041 as repaired)
     - -23.7
     - -0.049 at fast, extracted
     - not read
     - 0 router
     - n/a
   * - V8, V9
     - V7's repair with setup repair in the mend step
     - V8: stopped with GRT-0703; V9: mend routed, then stopped by a script edited under it
     - +0.001 as repaired
     - 0
     - +0.003 at fast, as mended
     - not read
     - 0 router
     - n/a
   * - V10
     - R5's ECO netlist and repair (c9d5c75), mend and final at commit ab41586
     - GDS; 0 router violations, 0 antenna nets; setup misses
     - -1.678 extracted
     - -32.1
     - -0.040 at fast, extracted
     - not read
     - 0 router; sign-off: DRC, LVS, routing and antennas clean, only ``slack`` fails
     - 1,011,196
   * - V11
     - V7's repair with the mend step of commit a772f6d (rebuffer chains out)
     - setup repair and hold mend; stopped before routing
     - -1.222 as repaired
     - -14.4
     - +0.101 at fast, as mended
     - not read
     - not run
     - n/a
   * - V12
     - R5's base, tie-break patch with sixteen registered nearer bits (working tree of
       commit 6b967b8's parent)
     - repair step routed; stopped at the mend step's start
     - -0.560 extracted
     - -5.9
     - -0.099 at fast, extracted
     - not read
     - 0 router violations
     - n/a
   * - V13
     - R5's base, commit 6b967b8 (registered distances), eight threads
     - GDS
     - +0.118 extracted
     - 0
     - +0.071 at fast, extracted
     - not read
     - 0 router violations, 0 antenna nets
     - 993,375
   * - R6
     - ``make final`` at f456a3f, ``make signoff`` at 6b967b8, the revision's sign-off
       again at 68ff5e1, one build folder
     - base and revision to GDS and sign-off
     - base +0.275; revision +0.118
     - 0
     - base +0.019, revision +0.071, at fast
     - 0
     - base: ``SIGNOFF PASS``; revision: see ``r6-two-revisions.rst``
     - base 922,889; revision 993,375
   * - R7
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` at 45ca654, empty build folder
       (release 1.0)
     - base and revision to GDS, sign-off and project checks
     - base +0.275; revision +0.118
     - 0
     - base +0.019, revision +0.071, at fast
     - base 0; revision not printed by its incremental global route
     - 0 router violations; ``SIGNOFF PASS`` on both, ``--release``
     - base 922,889; revision 993,375
   * - V14
     - release 1.0 base, commit a5c735b (new flops shared out over the ``clk`` chains)
     - ECO netlist step; scan shift on its netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - G0
     - release 1.0 rebuilt from commit 5ed58bb; sign-off's power check alone
     - power study, typical and slow corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - base 922,889 (as R7)
   * - G1
     - commit 7a3ada0 (177 new clock gates), eight threads
     - routed; stopped at the repair stage
     - -0.198 after the tree; +0.057 at global route
     - -0.236 after the tree; 0 at global route
     - -0.107 at slow after the tree; -0.123 at slow at global route
     - 0
     - not run
     - 692,509 placed, before repair
   * - G1a to G1c
     - G1's placement; ``-balance_levels``, ``-no_insertion_delay``, buffers in front of
       early gates
     - clock trees and their repair
     - -0.198, -0.008, -0.198
     - -0.236, -0.008, -0.236
     - -0.107, -0.565, +0.112 at slow
     - n/a
     - n/a
     - n/a
   * - R8
     - ``make signoff`` at 7217cb1, empty build folder; ``--release --record`` refused
     - base routed and partly signed off; revision stopped at its repair step
     - base +0.150 (flow estimate)
     - 0
     - base +0.034 at fast (flow estimate)
     - base 0; revision 3 GCells over (GRT-0116)
     - 0 router violations; ``equiv``, ``gatesim`` and ``clocks`` fail
     - 692,509 placed
   * - R9
     - ``make final`` at 14bd8a2, then the base's sign-off with ``--record`` beside the
       revision's ECO
     - base routed and signed off in part; revision in its repair step at landing
     - base -1.416 (sign-off)
     - base -1.501 (sign-off)
     - base +0.074 at fast (flow)
     - base 0
     - 0 router violations; ``slack``, ``electrical`` and ``clocks`` fail; power 72.25 mW
     - 893,149 after routing
   * - R10
     - ``make final`` at a2b4db3 (gate copies beside their flops), then ``make signoff``
       with ``--record`` and the ECO placement of 4e104d9
     - both revisions routed and signed off
     - base +0.418 (sign-off)
     - base 0
     - base +0.065 (sign-off)
     - 0
     - 0 router violations; base fails ``goals`` (93.08 mW) and clock slew; revision fails
       two diode opens, setup by 0.043 ns and one SRAM pin's slew
     - 908,920 after routing
   * - R11
     - base tree stage of a0738c3 on R10's placement, revision of c4ef3ae and two later
       mend steps, ``make signoff-checks`` with ``--record``
     - both revisions routed and signed off; the base recorded
     - base +0.359 (sign-off)
     - base 0
     - base +0.067 (sign-off)
     - 0
     - base ``SIGNOFF PASS``, 77.33 mW, every project check passing; revision fails
       ``electrical`` at one to nine SRAM write pins
     - 883,422 after routing
   * - V15
     - R11's base, mend step of e28c069 (a buffer beside each SRAM input over 0.3 ns),
       ``make signoff-checks REVISION=eco`` with ``--record``
     - revision routed and signed off; recorded
     - +0.246 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - ``SIGNOFF PASS``, 78.43 mW, every project check passing; worst SRAM port-A slew
       0.368 ns
     - 951,718 after routing
   * - R12
     - commit e28c069, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
       clone
     - release 1.1: both revisions to GDS and signed off
     - base +0.359, revision +0.246 (sign-off)
     - 0
     - base +0.067, revision +0.038 (sign-off)
     - 0
     - ``SIGNOFF PASS`` on both with ``--release`` (30 and 31 passed), every project check
       passing; 77.33 and 78.43 mW; 3 h 37 min
     - 883,422 and 951,718 after routing
   * - V16
     - R12's build folder, the revision's three ECO steps again at ``THREADS=8``
     - revision's mend step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - netlist and repair databases repeat R12's; the mend database's bytes do not
       (``bd5586f3...`` for R12's ``72ca9a73...``), its DEF and netlist do
   * - R13, starts 1 to 4
     - commits 3889d42 to f8cce64, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
       clone: spares, SRAM-input ties and diodes, ``enable_row``
     - starts 1 to 3 stopped in placement; start 4 reached the base's sign-off, whose
       netlist checks could not read a diode's name
     - start 4, flow's final: +0.250
     - 0
     - start 4, flow's final: -0.021 at fast (``u_win_prev_1`` ``B_ADDR[5]``)
     - 0
     - 0 router violations, 0 antenna nets
     - 913,988 after routing (56.70%)
   * - R13, start 5
     - commit 82befac, the same build folder
     - routing when release 1.2's work stopped for the session; the build folder was lost
       with its machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R13, start 6
     - commits f8fef8a (to the repair step) and 7f501e5 (hold mend stage), from an empty
       build folder on a new machine
     - base signed off but for power; revision to sign-off, stopped in it
     - base +0.282 (sign-off), revision -0.047 (flow's final)
     - base 0, revision -0.047
     - base +0.090 (sign-off)
     - 0
     - base: 28 passed, ``goals`` failed on power (79.47 mW, goal 78.1); revision:
       ``slack`` failed at ``u_select.sub_block_vector[5]``
     - base 914,160 after routing (56.70%)
   * - V17
     - start 6's revision, ``flow/hold_mend.tcl`` as the revision's fourth step
       (``THREADS=4``), then the final stage
     - revision's final database
     - +0.277 (flow's final)
     - 0
     - +0.100 at fast (flow's final)
     - 0
     - 33 cells resized, 1 delay cell, 0 router violations, 0 antenna nets
     - 983,499 (58.92%)
   * - R13, start 7
     - commit 2f5e1b8, the same build folder, from placement
     - base sign-off; stopped with the revision's repair step running
     - base +0.545 (flow's final)
     - 0
     - base +0.096 at fast (flow's final)
     - 0
     - base: power 77.27 mW; ``electrical`` failed on ``u_win_next_2`` ``A_DIN[27]``
       (0.693 ns at slow)
     - 49,984 cells (56.58%)
   * - R13, start 8
     - commit dd69c47, the same build folder, from the mend stage
     - both sign-off runs; the revision's project checks not run
     - base +0.531, revision +0.260 (sign-off)
     - 0
     - base +0.097, revision +0.101 (sign-off)
     - 0
     - base: 28 passed, ``electrical`` failed on the same pin (0.721 ns), power 77.31 mW,
       stricter antenna deck: no marker; revision: ``SIGNOFF PASS`` (30 passed), 78.38 mW
     - 50,029 cells (56.60%)
   * - V18
     - commit 3326482's mend and final stages on a copy of start 8's repaired base
       (``THREADS=4``)
     - base's final database, sign-off's ``electrical`` and ``slack`` checks
     - +0.441 (flow's final)
     - 0
     - +0.085 at fast (flow's final)
     - 0
     - 193 SRAM inputs buffered, 8 delay cells, 0 router violations, 0 antenna nets
     - 50,185 cells, 913,100 um2 (56.67%)
   * - B3
     - commit c9a055a's bench (``enable_row`` with the ``ENABLE`` sweep) on the RTL of
       701fa93, of 701fa93 with the window bank's mend alone, and of 0276306
     - bench run ``+test=enable_row``; coverage and mutants on c9a055a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R14
     - commit 0276306 (layout), signed off at 9c1c7e3 and again at ac91cf9 (pending
       rows), ``make final`` then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
       clone from an empty build folder
     - both revisions' sign-off and project checks
     - base +0.356, revision +0.293 (sign-off)
     - 0
     - base +0.100, revision +0.094 (sign-off)
     - 0
     - base: ``goals`` failed on power (78.304 mW, goal 78.1), margins on the one-cycle
       path (1.482 ns, at least 1.5); revision: ``goals`` failed on power (79.258 mW,
       goal 79.2), spare check on 213 tie nets without ``dont_touch``
     - base 50,297 cells, 916,758 um2 (56.79%)
   * - V20
     - commit eea5b6b's tree stage (no dummy loads) on R14's placement, ``THREADS=8``
     - tree stage, clock check on placement estimates
     - +0.006 (tree stage, as R14's +0.007)
     - 0
     - -0.046 at fast before the route stage's repair (R14: -0.050)
     - n/a
     - n/a
     - ``clk`` skew 0.718 ns at slow (R14: 0.719); clock group 26.4 mW at typical on
       default activity (R14: 28.3)
   * - V21
     - commit 27929c2's mend stage on R14's repaired base (``THREADS=4``), then the final
       stage; the same mend without the early legalisation beside it (``THREADS=3``)
     - final database; the second stopped in routing
     - +0.457 (flow's final; R14: +0.377)
     - 0
     - +0.098 at fast (flow's final)
     - n/a
     - 0 router violations, 0 antenna nets
     - one-cycle path 1.639 ns (R14: 1.482); without the early legalisation, 1,279 cells
       outside the step's own moved (FLW-0081)
   * - R15
     - commit 27929c2 (tree without dummy loads, mend stage that moves only its own
       cells), ``make final`` then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
       clone from an empty build folder
     - both revisions' sign-off and project checks
     - base +0.458, revision +0.337 (sign-off)
     - 0
     - base +0.064, revision +0.096 (sign-off)
     - 0
     - ``SIGNOFF PASS`` on both (29 and 30 passed), every project check passing; power
       76.34 and 77.28 mW, one-cycle path 1.760 ns in the base
     - base 49,746 cells, 909,675 um2 (56.56%)
   * - R16
     - commit 715b7f0 (back-to-back SRAM pairs a row apart), ``make signoff THREADS=8
       SIGNOFF_FLAGS=--record`` from a build folder holding only the synthesis netlist
     - both revisions' sign-off and project checks
     - base +0.316, revision +0.343 (sign-off)
     - 0
     - base +0.097, revision +0.068 (sign-off)
     - 0
     - ``SIGNOFF PASS`` on both (29 and 30 passed); SRAM joints clean; every project check
       passing but the spare reach, 150.4 and 150.6 um against 150; power 75.88 and
       76.71 mW
     - base 49,704 cells, 905,894 um2 (56.44%)
   * - R17
     - commit d5e72ae (spare clusters over every free site), ``make signoff THREADS=8
       SIGNOFF_FLAGS=--record`` from an empty build folder
     - both revisions' sign-off and project checks
     - base +0.405, revision +0.421 (sign-off)
     - 0
     - base +0.085, revision +0.074 (sign-off)
     - 0
     - ``SIGNOFF PASS`` on the base (29 passed), every project check passing; the
       revision fails ``antenna`` on one SRAM clock net (247.33 against 200); spare reach
       137.0 um on both; power 75.82 and 76.75 mW
     - base 49,772 cells, 906,888 um2 (56.47%)
   * - B2, C1
     - commit b522bf7
     - bench, mutants and coverage on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - B1
     - commit 2750147
     - bench and mutants on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records: ``s1-first-synthesis.rst``, ``p1-p2-placement.rst``, ``p3-input-registers.rst``,
``p4-b2-c1-ci.rst``, ``r1-first-routed.rst``, ``e1-e4-routed-repair.rst``,
``r2-rtl-freeze.rst``, ``r3-read-select-and-repair.rst``, ``r4-clean-signoff.rst``,
``r5-head-base.rst``, ``r6-two-revisions.rst``, ``r7-release.rst``,
``tie-break-eco.rst``, ``b1-bench.rst``, ``g0-power-study.rst``, ``g1-gated-tree.rst``, ``r8-gated-base.rst``, ``r9-gated-base.rst``, ``r10-gate-copies.rst``,
``r11-record.rst``, ``r12-release.rst``, ``r13-record.rst``, ``r14-record.rst``,
``r15-record.rst``, ``r16-record.rst``, ``r17-record.rst``.
