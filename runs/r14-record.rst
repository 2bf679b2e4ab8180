R14: record run with ``BLOCKS`` counted at ``ENABLE`` low and the sign-off size bar at 32,000 cells
====================================================================================================

The RTL that both revisions share had two faults when ``CTRL.ENABLE`` is written 0 at
particular moments of a block: ``BLOCKS`` missed a block whose sixteenth east beat is
taken in the first cycle with ``ENABLE`` low, and the window banks' corner-select
assertion fired on the corner reads of a block that ``ENABLE`` drops. Commit 0276306
mends both, and the locked limits now plan 32,000 cells, so that sign-off's ``size``
check allows 48,000 logic cells. The ``BLOCKS`` mend changes the netlist, so both
revisions were laid out again rather than changed in metal on the spares. R14 is that
layout and its sign-off.

How it was run
--------------

In a clone (``/work/r14``, build folder empty at the start, ``THREADS=8``):

1. ``make final`` at commit 0276306, 17:14 to 18:55 on 2026-12-24.
2. ``git pull`` to c9a055a at 17:22 (bench and documents), and ``make eco-synth
   THREADS=4`` beside the base's layout from 18:20.
3. ``git pull`` to 9c1c7e3, then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
   from 18:57. The commits after 0276306 change the bench and documents only, none of
   them an input of a layout stage, so the base's stages were not redone. The base's
   sign-off read ``signoff/pending`` of 9c1c7e3 and the revision's that of 1af0537 (the
   clone was pulled again at 19:20, before the revision's sign-off began); 1af0537
   removes the base's ``electrical`` row and changes a document.

The bench before and after the mend (run B3)
--------------------------------------------

The ``enable_row`` run now ends with the ``ENABLE`` sweep (commit c9a055a, verification
plan, section Runs): 112 trials of frame 0 of ``restart_small``, each ended by a write
of ``ENABLE`` 0 one ``clk`` cycle earlier in the stream than the trial before. Built as
sign-off builds the bench (Verilator, ``--timing``) and run with ``+test=enable_row``:

- On the RTL of 701fa93 (before the mend) with the new bench: ``mvr_window_bank.sv:79``
  "window bank: corner select 000 is not one-hot" in ``u_win_prev_0``, and Verilator
  stopped the run.
- On the same RTL with only the window bank's mend: ``BLOCKS`` read 0x98 where the bench
  had counted 0x99 whole blocks, from trial 74 on, and the run ended ``BENCH FAIL``.
- On 0276306: ``BENCH PASS``, 713 us of simulated time in 1.4 s. The sweep took 6 to 22
  east beats a trial, and trial 74 is the one in which a block's sixteenth beat is taken
  in the first cycle with ``ENABLE`` low (16 beats, then 15 in trial 75).

Sign-off's ``bench`` passed on both revisions (16 of 16 items each; the revision runs
``enable_row`` as a part of ``tie_break``). ``coverage`` and ``mutants`` on c9a055a
(``signoff run signoff/tillite_mvr.toml --only coverage,mutants``): lines 974 of 974,
branches 400 of 401, mutants 27 of 30 and 19 of 20 caught, with the four survivors that
the verification plan lists; R14's base sign-off read the same.

Both faults were looked for elsewhere. ``sat_set`` and ``order_set`` of the vector
input and ``order_error`` of the loader also clear while ``ENABLE`` is low, but they
follow beats that the core uses, and a beat that a port takes in the first cycle with
``ENABLE`` low is dropped (interface, *Where requests meet*), so they were left as they
are.

Base
----

The route stage's log names the step that cleared ``FIRM`` on spare flops in R13 start
8::

    [WARNING FLW-0122] 5_1_grt antennas: FIRM set again on 2 spares: spare_5_flop (PLACED), spare_4_flop (PLACED).

that is ``repair_antennas`` at global route. Every stage now records the spares' masters
and places and sets ``FIRM`` again where a step cleared it (0276306); no stage found a
spare moved or resized. The spare check passed on the final base: 71 clusters, largest
distance from a logic cell to a full cluster 136.3 um, 2,272 of 2,272 spare pins with
router access, 0 failures.

The mend stage buffered 182 SRAM inputs (over 0.3 ns or more than 300 um from their
driver), resized one cell for setup, placed 8 delay cells and 12 diodes. The flow's final
extraction read setup +0.377 ns at slow and hold +0.100 ns at fast; 50,297 cells, 916,758
um2, 56.79% utilisation.

Sign-off ended::

    SIGNOFF FAIL tillite_mvr (not signed off): 27 passed; failed: electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

- ``electrical`` passed every item (worst SRAM pin slew 0.328 ns at slow, limit 0.595)
  and failed only on "nothing fails under the pending row tillite_mvr:electrical: remove
  the row". Commit 1af0537 removes it.
- ``goals`` failed on power: 78.304 mW on the workload at typical, against the goal of
  78.1. By group: clock network 29.17, sequential 17.25, combinational 9.27, SRAMs 22.62
  mW (R13 start 8: 28.38, 17.18, 9.13, 22.63). The clock network holds 490 leaf buffers
  and 475 dummy loads (``clkload*``, 1.35 mW); R13's trial of the same tree settings had
  471 and 435. The tree differs because the placement does; no fix was tried.
- ``size``: 34,287 logic cells (at most 48,000), 43,372 cells after synthesis.
- Setup +0.356 ns at slow (``bvec_ready``'s output budget; inside the block +0.456),
  +2.030 at typical, +2.933 at fast; hold +0.306, +0.180 and +0.100 ns; TNS 0.
- ``clk`` at slow: skew 0.703 ns (release 1.1: 0.655), insertion 1.907 to 2.610 ns in
  the flow's final report; at fast the flow's report reads 0.852 to 1.170 ns (0.318).
- Drop 1.10 mV on VDD and 1.07 mV on VSS; ``drc``, ``lvs``, ``equiv``, ``gatesim``,
  ``rtl``, ``mutants`` and the rest passed.

The project's checks: floorplan 56 of 56, scan shift through 8 chains of 7,022 flops,
four-state simulation of the RTL, the netlist and the layout (5,165, 5,164 and 5,164
checks), the clock targets 8 of 8 (``clk`` skew 0.693 ns at slow on the check's nominal
extraction, at most 0.851; 436 free loads beside the level select, at least 94) and the
spare check passed. The margins check failed at
slow::

    FAIL: slow: one-cycle path setup slack 1.482 ns, at least 1.5, u_lanes.candidate_store[3].sub_row[0].sub_column[0].kept.total[8]$_DFF_P_/Q to u_win_next_3.u_sram.u_macro/B_ADDR[7]

The path ends through ``hold22903``, a ``sg13g2_dlygate4sd3_1`` that the repair stage put
at the pin for hold at the SRAM, which drives 0.12 pF at a 0.77 ns edge (1.321 ns). The
mend stage's setup step, which times the one-cycle paths against 1.6 ns on the repaired
extraction, found no one-cycle endpoint under it; the stage then routed 2,512 nets again,
and the final extraction read 1.482 ns. Hold at the window SRAMs' address read +0.306 ns
at slow. Both misses stand in ``signoff/pending``.

Revision
--------

The four ECO steps on R14's base: the netlist step added 9,805 cells and swept 4,445
base cells; the repair step changed 1,098 cells and routed 15,288 nets again; the mend
step changed 206 cells and routed 4,007 nets again; the fourth step added or resized 19
cells (SRAM input buffers and sizing) and routed 3,223 nets again. Scan chains of 1,001 to 1,006 flops on
``clk`` and 79 on ``aclk`` (7,116 flops).

Sign-off ended::

    SIGNOFF FAIL tillite_mvr_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

on power alone: 79.258 mW on its workload (``tie_break``) at typical, against the goal
of 79.2 (clock network 29.62, sequential 17.70, combinational 9.35, SRAMs 22.59 mW; R13
start 8's revision 78.38 mW, clock network 28.93). Other figures: setup +0.293 ns at
slow, +2.270 at typical, +3.141 at fast; hold +0.326, +0.185 and +0.094 ns; 40,188
logic cells (at most 48,000), 50,757 cells after synthesis; 57,049 cells placed, 986,502
um2, 59.01%; ``cells_added`` 11,134 (at most 12,317), ``cells_moved`` 21 (at most 150),
39 resized and 4,449 removed; ``frozen`` 6 of 6; ``clk`` skew 0.691 ns at slow; drop
1.17 mV on VDD and 1.08 mV on VSS; mutants 27 of 30 and 19 of 20 with the base's four
survivors; lines 1,025 of 1,025 and branches 411 of 412.

The project's checks: the ten SRAMs at their base places, scan shift through 8 chains,
four-state simulation (5,165, 5,164 and 5,164 checks), clock targets (skew 0.683 ns at
slow on the check's extraction, insertion 1.902 to 2.585 ns) and margins (one-cycle path
+0.404 ns at slow, +3.482 at typical, +5.167 at fast; hold at the window address +0.432,
+0.262 and +0.127 ns) passed. The spare check failed with 213 failures, each a spare tie
net that is not ``dont_touch``; the masters, places, ``FIRM`` status, ties, open
outputs, reach and router access of the spares, and their equality with the base's,
passed. ``flow/repair.tcl``, run as the ECO's repair step with ``REPAIR_NETS``, set
``dont_touch`` on every net outside those to repair and at its end cleared it on every
net, the tie nets that the base holds among them.

Sign-off again with the misses pending
--------------------------------------

``signoff/pending`` at ac91cf9 lists the three misses (the base's and the revision's
power goals, the base's margins) and the revision's spare tie nets. ``make signoff-run``
and ``make signoff-run REVISION=eco``, both with ``SIGNOFF_FLAGS=--record``, on the same
databases in the same clone (20:45 to 21:25) ended::

    SIGNOFF OPEN tillite_mvr (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tillite_mvr_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

with the same figures; ``runs/signoff.csv`` holds them.

Left open
---------

- The power goals of both revisions (0.20 and 0.06 mW over).
- The base's one-cycle margin (18 ps short): a hold cell at the pin of a one-cycle
  endpoint, and rerouting after the last setup step that sees it.
- The revision's spare tie nets.
- ``make antenna-strict``, ``make fast-ir`` with ``make current-density``, the
  hand-off views and ``make slow-ir`` were not run on R14.
