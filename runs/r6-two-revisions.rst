R6: both revisions in one build folder, commits f456a3f to 68ff5e1
===================================================================

R6 ran in a fresh clone with an empty build folder and an empty ``HOME``, in three
commands:

1. ``make final THREADS=8`` at commit f456a3f, started at 00:49, ended at 03:18 (the
   final database 2 hours 29 minutes after the start, beside other runs on the
   machine).
2. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 6b967b8, from 03:20. Since
   f456a3f, commits had touched only the revision's files (``eco/tie_break.patch``,
   ``eco/eco_netlist.tcl``, ``signoff/tillite_mvr_eco.toml``) and documents, so make found
   the base up to date and rebuilt nothing of it. It ran the base's sign-off and checks
   beside the revision's build. Before the revision's sign-off began, the clone was moved
   to commit 68ff5e1, which differs from 6b967b8 only in ``signoff/pending`` (V10's rows
   removed) and in documents and run records. Four minutes into the revision's sign-off,
   at 05:01, a ``pkill -f`` pattern meant for V13's sign-off in another folder matched
   R6's make too and stopped it (``Error 143``); the command exited with status 2.
3. ``make signoff-checks REVISION=eco SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=12``
   at commit 68ff5e1, from 05:18, on the revision's database as the second command had
   left it.

R6 is therefore not the single ``make signoff`` from an empty folder at one commit that
release 1.0 needs.

Base
----

The base's sign-off ended ``SIGNOFF PASS tillite_mvr: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` with R4's and R5's figures::

    figures: bench_block_cycles=110 bench_latency_cycles=68 synth_cells=56816
    die_area_um2=3.215e+06 core_area_um2=3.1302e+06 cell_area_um2=9.2289e+05
    wire_length_um=3.9444e+06 power_mw=103.24 period_ns=8.51 setup_slack_ns=0.27536
    hold_slack_ns=0.019195 timed_endpoints=29759 exceptions=10 excepted_endpoints=1118
    max_delays_ns=8.5

and ``--record`` left ``runs/signoff.csv`` unchanged. Every project check passed:
floorplan and scan targets (56 passed), scan shift (8 chains, 6,966 flops), four-state
simulation of the RTL, the netlist and the layout (5,165, 5,164 and 5,164 checks), the
clock targets (8 passed; ``clk`` insertion 2.225 to 2.494 ns at slow, 1.012 to 1.141 ns at
fast) and the margins (one-cycle path +1.709, +4.411 and +5.827 ns; hold at the window
address pins +0.294, +0.116 and +0.019 ns). Its ``6_route.odb`` (dc65ce2c...) and
``6_final.odb`` (ab56fd9e...) have R4's and R5's checksums and its picture is theirs byte
for byte, so commit a772f6d's move of the tree stage's chain search into a shared proc
left the base as it was. The GDS files differ in their checksums, as R5's did from R4's.

Revision
--------

The revision's build at commit 6b967b8 gave V13's figures step for step (the same
summaries of the ECO netlist, repair and mend steps; final report setup +0.118 ns at slow,
hold +0.071 ns at fast, 61,849 cells, 993,375 um2). Its ``eco_1_netlist.odb`` and
``eco_2_repair.odb`` have V13's checksums; its mended and final databases differ from
V13's in their bytes but write the same DEF (``write_def`` of both, compared with
``diff``: no line differs).

The revision's sign-off (third command) ended::

    SIGNOFF PASS tillite_mvr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_block_cycles=110 bench_latency_cycles=68 synth_cells=1.0389e+05
    die_area_um2=3.215e+06 core_area_um2=3.1302e+06 cell_area_um2=9.9337e+05
    wire_length_um=4.3349e+06 power_mw=104.42 period_ns=8.51 setup_slack_ns=0.11832
    hold_slack_ns=0.070733 timed_endpoints=30152 exceptions=10 excepted_endpoints=1152
    max_delays_ns=8.5

with ``drc`` 3 of 3 (3,570 s), ``lvs`` 11 of 11, ``frozen``, ``equiv`` and ``rtl`` against
the patched RTL, and ``goals`` 6 of 6: 11,122 cells added (at most 21,584), 12 moved (at
most 150), 18 resized, 4,422 removed, 20,476 nets routed again. ``--record`` wrote the
revision's 17 figures to ``runs/signoff.csv``. The project's checks on the revision were
run beside the sign-off run in the same folder (``make -k macro-check scan-check xcheck
clock-check margins REVISION=eco THREADS=4``, once the sign-off run had written its
parasitics), since the third command runs them only after sign-off: SRAM places 10 of 10,
scan shift 8 chains of 7,060 flops, clock targets 8 of 8 (``clk`` insertion 2.252 to
2.522 ns at slow, 1.021 to 1.166 ns at fast; room for 235 more loads beside the level
select), margins 3 of 3 at each corner (one-cycle path +0.255, +3.436, +5.180 ns; hold at
the window address pins +0.410, +0.191, +0.071 ns), four-state simulation of the netlist
and the layout (5,164 checks each) passed; four-state simulation of the patched RTL
failed, since the RTL did not build in Icarus (``tie-break-eco.rst``, section on R6).
The third command itself was still in those checks when the session's work stopped.
