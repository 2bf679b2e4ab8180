R13: record run for release 1.2, the base's first layouts with spares and SRAM-input ties
========================================================================================

Release 1.2 adds spare clusters to the base, a tie of its own at every tied SRAM input,
diodes at SRAM inputs that a netlist change leaves bare, antenna rounds at 0.9 times the
kit's ratio, and the ``enable_row`` run. R13 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clone, on one build folder kept across its starts, so that a
start redoes only the stages whose inputs changed. Each of its first four starts stopped
on a fault of the new code, fixed in the commit named below. The fifth was lost with its
machine, so start 6 began again from an empty build folder on a new one; starts 6 and 7
each ended on a miss that the next commit fixed, and start 8 is the record.

Starts
------

=====  ========  ==================  ==========================================================
start  commit    stopped in          cause and fix
=====  ========  ==================  ==========================================================
1      3889d42   placement           ``FLW-0003``: 70 unconstrained endpoints, the ``SCD`` pins
                                     after the spare flops. The flops sat behind a spare clock
                                     gate with its enable tied low, and with ``scan_mode`` held
                                     at 0 the timer saw no clock reach them. Fix (108d843):
                                     the spare gate goes, and each spare flop is a sink of
                                     ``clk``.
2      108d843   placement           ``FLW-0005``: 1,562 supply pins open. ``global_connect``
                                     skips ``dont_touch`` cells. Fix (47b8e32): supplies are
                                     connected before the spares are held.
3      47b8e32   placement repair    ``DPL-0033``: setup repair upsized ``spare_5_flop`` and
                                     ``spare_68_flop``, already ``FIRM``, and legalisation could
                                     not put them back in their rows. Holding the flops
                                     would stop repair from buffering their chain nets and
                                     delaying their ``SCD`` for hold (506 of R12's 6,951
                                     ``SCD`` pins are behind a delay cell). Fix (f8cce64): the
                                     spare flop is ``sg13g2_sdfrbpq_2``, the largest of its
                                     kind, and is not held.
4      f8cce64   base sign-off       ``equiv``, ``rtl``, ``structure`` and ``crossings`` could
                                     not read the final netlist: the repair step named four
                                     SRAM-input diodes ``6_repair_1_sram_diode_N``, which is no
                                     Verilog identifier (yosys: ``syntax error, unexpected
                                     TOK_CONSTVAL``). Fix (82befac): ``sram_diode_STAGE_N``.
                                     The start was stopped there, with the revision's
                                     netlist step running.
5      82befac   routing             the session stopped, and the build folder was lost with
                                     its machine
6      7f501e5   both sign-off runs  base: ``goals`` failed on power, 79.47 mW against 78.1
                                     (below); revision: ``slack`` failed, -0.047 ns at slow
                                     into ``u_select.sub_block_vector[5]``. Fix (2f5e1b8):
                                     spare flops on small clock gates, setup by sizing in the
                                     mend stage, and the mend stage as the revision's fourth
                                     step (trial V17 below)
7      2f5e1b8   base sign-off       ``electrical`` failed on one pin: the mend stage's reroute
                                     left ``u_win_next_2`` ``A_DIN[27]`` at 0.693 ns at slow
                                     (0.595 allowed). Fix (dd69c47): the mend stage buffers
                                     each SRAM input over 0.3 ns, as the ECO's mend step
                                     does. The start was stopped there
8      dd69c47   base sign-off       ``electrical`` failed on the same pin, 0.721 ns at slow.
                                     Fix (3326482): SRAM inputs more than 300 um from their
                                     driver are buffered too (trial V18 below)
=====  ========  ==================  ==========================================================

Start 6 ran the stages up to repair at commit f8fef8a (``make repair THREADS=8``) and
then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 7f501e5 in the same folder;
starts 7 and 8 redid the stages from placement (7) and from the mend stage (8).

Start 1 also ran in a clone outside the project's parent folder, where sign-off's
``lock`` check found no locked files to compare and printed ``N/A``. Start 5 runs in a
clone beside the project, as R12 did.

The base of start 4
-------------------

Start 4 built the base to GDS. Its figures are the flow's own final reports
(``reports/6_final*.txt``, on the final stage's extraction, which came within 10 ps of
sign-off on R12); sign-off timed none of them.

=====================================  =======================  =======================
figure                                 R12 (release 1.1)        R13, start 4
=====================================  =======================  =======================
spare clusters                         none                     71 (639 spares, 213 ties)
ties added at SRAM inputs              none                     2,164 (284 shared removed)
utilisation after placement            50.57%                   50.96%
global route overflow                  0                        0
detailed route violations              0                        0
antenna rounds after detailed route    1                        2, at 0.9 times the ratio
diodes added at SRAM inputs            none                     0 at global route, 12 in repair
cells in the final database            47,108                   50,058
utilisation after routing              55.72%                   56.70%
``clk`` setup, slow, flow's figure     +0.331 ns                +0.250 ns
``clk`` hold, fast, flow's figure      +0.077 ns                -0.021 ns (one endpoint)
``clk`` insertion at slow, flow        1.893 to 2.554 ns        1.938 to 2.614 ns
=====================================  =======================  =======================

Sign-off's ``design``, ``size``, ``placement`` and ``antenna`` checks passed on it before
the start was stopped.

The hold miss is at ``u_win_prev_1.u_sram.u_macro/B_ADDR[5]`` (required 1.33 ns, arrival
1.31 ns at the fast corner), on ``net15093``, which a repair buffer (``wire15093``) drives
and ``macro_edge_diode_583`` protects. The repair step had mended hold to +0.100 ns at
fast on its estimates (its start read -0.072 ns at five endpoints), and the rerouted net
took 0.12 ns of it back once extracted, more than the 0.1 ns that run R3 saw. The fifth
start changes only the diodes' names, so it is expected to repeat the
miss. The fix belongs in a scripted hold mend on the routed base's extraction, as the
revision's mend step does, and is the next work.

Its layout picture is ``r13-start4-base.png``.

Two project checks ran by hand on a copy of start 4's final base database and GDS,
with the commands that ``make spare-check`` and ``make antenna-strict`` give:

- The spare check passed with no failure: 71 full clusters, 639 spares (10,435 um2, 1.32%
  of 48,241 logic cells) and 213 ties, 7 to 10 clusters in each ninth of the core, every
  logic cell within 136.6 um of a full cluster (limit 150), and 2,272 of 2,272 spare pins
  with access points from the router's pin access step. Its first run stopped with
  ``ODB-0369``, since the check gave the held spares' open outputs a net; the check now
  lifts the holds first (commit 9e4a285).
- The stricter antenna deck found no marker (``ANTENNA STRICT PASS``, exit 0), where
  R12's base GDS had two gates inside ``u_win_next_0`` and ``u_win_next_3`` at 212.8 and
  208.9. On R12's revision GDS the same target fails, as it should, with four markers up
  to 256.4 at ``u_win_prev_3`` ``B_ADDR[1]``.

The revision's mend step does not repeat its database byte for byte (run V16)
--------------------------------------------------------------------------------

A from-empty run of commit f093666 repeated R12's base databases, the revision's
``patch.tcl`` and both pictures, but its revision ``6_final.odb`` (equal to its
``eco_3_mend.odb``) read ``feea5cbd...`` where R12 recorded ``72ca9a73...``. R12's figure
is the checksum of R12's own ``6_final.odb``, which equals its ``eco_3_mend.odb``
(written at 12:24:35, the final database at 12:26:08, both before the sign-off runs
ended); no later step rewrote it, and the file in R12's build folder still reads
``72ca9a73...``.

V16 ran the revision's three ECO steps again (``make eco-final`` targets at ``THREADS=8``)
on a copy of R12's build folder, with R12's base ``6_final.odb`` and ``patch.tcl``:

=====================  ===============  ===============
database               R12              V16
=====================  ===============  ===============
``eco_1_netlist.odb``  ``3db043c1...``  ``3db043c1...``
``eco_2_repair.odb``   ``8b5ffb0e...``  ``8b5ffb0e...``
``eco_3_mend.odb``     ``72ca9a73...``  ``bd5586f3...``
=====================  ===============  ===============

The mend step's log is the same line for line as R12's but for times and memory, the two
``eco_3_mend.odb`` files have the same size (99,149,019 bytes) and differ from byte
22,785,198 on, and the DEF and Verilog that OpenROAD writes from each are byte for byte
the same (``4d118394...`` and ``a6462481...``). So the mend step gives the same layout and
netlist every time, and only the order of objects inside the database file changes from
run to run. The 1.2 record will therefore give the revision's DEF and GDS checksums,
which repeat, beside its database's.

Trials of the antenna fix on R12's databases
--------------------------------------------

Before R13 the changed steps ran alone on copies of R12's databases (3 threads, so not
comparable to R13's figures byte for byte). The route step on R12's ``5_cts.odb`` gave no
global-route overflow, slack at global route equal to R12's within 2 ps, 0 router
violations, antenna rounds at the 0.9 ratio of 64, 7 and then 0 nets, and a streamed
``6_route`` GDS with no marker of the stricter deck (R12's own ``6_route`` has the 212.8
of ``u_win_next_0``). The mend step on R12's ``eco_2_repair.odb`` added 469 diodes at SRAM
inputs (73 on driven pins, the rest on tied pins that R12's base still shares ties on),
ended with 0 antenna nets and 0 router violations, and its GDS too had no marker. The
0.9 ratio and the 80 um reach were set from these trials only.

The base's hold miss: a mend stage (start 6)
---------------------------------------------

Start 6 built the base as start 4 did, and its final extraction repeated start 4's hold
miss: -0.021 ns at fast at ``u_win_prev_1`` ``B_ADDR[5]``. Commit 7f501e5 adds a stage
between repair and the final database, ``flow/hold_mend.tcl`` (``make mend``): it
extracts the repaired database and puts a delay cell on each path below 0.1 ns of hold,
up to 0.15 ns, at the first input along it with 1 ns of setup room, with the one-cycle
margin held; then it routes those nets again with the SRAM-input diodes and antenna
rounds of the ECO's mend step, whose procedures it now shares (``flow/mend.tcl``). On
start 6 it placed 11 delay cells, and the final extraction read +0.090 ns of hold at
fast, +0.276 ns of setup at slow.

Start 6 at sign-off
-------------------

The base passed 28 checks and failed ``goals`` on power alone: 79.47 mW on the workload,
against release 1.1's 77.33 mW and the goal of 78.1 mW. By group (``power_by_unit.py`` on
sign-off's ``power/instances.tsv``):

=====================  ===========  ===========  ===========
group (mW)             R12 (1.1)    R13 start 6  R13 start 7
=====================  ===========  ===========  ===========
clock network          28.46        30.25        28.38
sequential cells       17.16        17.51        17.18
combinational cells     9.09         9.09         9.09
SRAMs                  22.62        22.62        22.62
total                  77.33        79.47        77.27
=====================  ===========  ===========  ===========

The 71 spare flops on ``clk`` drew 0.37 mW at their own clock pins (5.1 uW each). The
tree builder gave them 505 leaf buffers where R11 had 472, and 506 dummy loads
(``clkload*``, 1.96 mW in all, 68 of them ``sg13g2_buf_16``). Placed again with each
spare flop on the nearest clock gate that clocks fewer than eight flops (commit 2f5e1b8,
a trial of the place and tree stages at ``THREADS=4``), the tree stage had 471 leaf
buffers and 435 dummy loads (29 of them ``sg13g2_buf_16``). Start 7, with that change,
read 77.27 mW.

The base's final setup, +0.276 ns on the flow's extraction (sign-off: +0.282 ns), was
below release 1.1's +0.359 ns, on the paths from the input ``pvec_ready`` through a
fanout tree of ``buf_1`` and ``buf_2`` into ``u_verify.read_select``. The mend stage
therefore first repairs setup by sizing alone on the extraction (margin 0.4 ns). A trial
on start 6's repaired base resized two cells and read +0.404 ns; the resizer stopped with
a segmentation fault in the global router's callback (``GlobalRouter::addDirtyNet``
under ``dbInst::swapMaster``) until the step opened an incremental global route first.

The revision on start 6's base was routed and signed off as far as ``slack``, which
failed: -0.047 ns at slow from ``u_select.quadrant_winner[2]`` to
``u_select.sub_block_vector[5]``, where the ECO's mend step had met +0.351 ns on its
estimates. Trial V17 ran the new mend stage as the revision's fourth step on a copy of
that revision (``THREADS=4``, ``MEND_PREFIX=eco_mend``, no one-cycle margin held): 33
cells resized, one delay cell, 3,213 nets routed again with 0 router violations, and the
final extraction read +0.277 ns of setup at slow and +0.100 ns of hold at fast, with the
one-cycle path at +0.371 ns. Commit 2f5e1b8 makes it the revision's step ``eco_4_mend``.

Start 7
-------

The base reached sign-off with setup +0.545 ns at slow and hold +0.096 ns at fast on the
flow's final extraction, 49,984 cells and 56.58% utilisation (the mend stage placed 8
delay cells and resized none), and power 77.27 mW. Sign-off's ``electrical`` check
failed on one pin, ``u_win_next_2`` ``A_DIN[27]``: 0.693 ns at slow, 0.542 at typical and
0.436 at fast, over the SRAM's limits of 0.595, 0.476 and 0.38 ns, in both modes. The
mend stage had routed 3,156 nets again, most of them the wires with extended points,
which are the wires into ports and into the SRAMs' off-grid pins; the pin's slew before
the mend stage was not read. The ECO's mend step buffers every SRAM input over 0.3 ns
for this reason (run V15). Commit dd69c47 moves that buffering into ``flow/mend.tcl`` and
calls it from the mend stage, with the one-cycle margin held so that no buffer lands on
the one-cycle path. Start 7 was stopped there, with the revision's repair step running.

Start 8
-------

The mend stage buffered 42 SRAM inputs over 0.3 ns and placed 8 delay cells; the final
extraction read setup +0.528 ns at slow and hold +0.093 ns at fast, 50,029 cells and
56.60% utilisation. At sign-off the base failed ``electrical`` again on ``u_win_next_2``
``A_DIN[27]`` (0.721 ns at slow, 0.570 at typical, 0.462 at fast). On the repair step's
extraction that pin had read 0.211 ns of slew and 6.10 ns of setup slack, so the 0.3 ns
rule did not buffer it; its net runs from a repair buffer (``wire17040``, ``sg13g2_buf_8``)
668 um away, and the mend stage routed it again with the other wires with extended
points. Commit 3326482 therefore also buffers every SRAM input whose driver stands more
than 300 um away (with the same 1 ns of setup room and the one-cycle margin held).

Sign-off's figures for the base: setup +0.531 ns, hold +0.097 ns, power 77.31 mW, cell
area 910,880 um2; 28 checks passed (``goals``, ``drc``, ``lvs``, ``ir``, ``mutants``
among them) and ``electrical`` failed. Other figures of start 8's base:

- power on the workload 77.31 mW (goal 78.1; release 1.1 77.33): clock network 28.38,
  sequential 17.18, combinational 9.13, SRAMs 22.63 mW; 5,346 of 7,022 flops behind a
  gate, the 71 spare flops among them.
- ``clk`` at slow: insertion 1.833 to 2.519 ns, skew 0.687 ns (release 1.1: 1.851 to
  2.506 ns, 0.655 ns); at fast 0.838 to 1.133 ns, skew 0.295 ns (1.1: 0.276). The cause of
  the 32 ps rise at slow has not been traced.
- The kit's stricter antenna deck on its GDS (``tests/antenna/antenna_strict.sh``): no
  marker. ``make antenna-strict`` itself first stopped with no report, since the deck
  opened the relative report path from the GDS's folder; the script now makes its paths
  absolute (3326482), and the pass above is from the fixed script.
- The spare check (``make spare-check``) failed on two counts. All 71 flops read "the
  flop's clock is not from clk": the walk back from a spare flop on a gate to the port is
  17 cells long, past the check's bound of 16, which commit 0c054e6 raises to 32. And
  ``spare_4_flop``, ``spare_5_flop`` and ``spare_16_flop`` were ``PLACED``, not
  ``FIRM``: they were ``FIRM`` after the tree stage and ``PLACED`` at the same place and
  master after the route stage. What in the route stage changes their status has not
  been found.
- The spare flops stand up to 498 um from the gate's buffer that clocks them (median 68
  um): where no small gate is near, the nearest one is far. Sign-off's ``clocks`` check
  passed on it.

Start 8's revision
~~~~~~~~~~~~~~~~~~

The revision was built on start 8's base with commit dd69c47's four ECO steps: 9,834
cells and 94 flops added by the netlist step, 4,409 base cells swept, scan chains of
1,001 to 1,006 flops on ``clk`` and 79 on ``aclk``. Its mend step buffered 9 SRAM inputs
(among them the base's ``A_DIN[27]``, over 0.3 ns on the revision's extraction), and the
fourth step (``eco_4_mend``) 3 more, resized or added 18 cells and placed 3 delay cells.
The flow's final extraction read setup +0.260 ns at slow, hold +0.101 ns at fast, and the
one-cycle path at +0.260 ns. Sign-off ended::

    SIGNOFF PASS tillite_mvr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.260 ns, hold +0.101 ns, power 78.38 mW on its workload (goal 79.2; release
1.1 78.43), 11,073 cells added (goal 12,317) and 14 moved (goal 150), and ``frozen`` 6 of
6. It was not the record: the base it stands on failed ``electrical``, and the project's
checks of the revision had not run when the session stopped. Its figures in the clone's
``runs/signoff.csv`` were not committed.

Trial V18
---------

Commit 3326482's mend stage on a copy of start 8's repaired base (``make final
THREADS=4``, so not byte-comparable with the record's eight threads) buffered 193 SRAM
inputs, placed 8 delay cells and 12 diodes, and routed 2,496 nets again with 0 router
violations and 0 antenna nets. The final extraction read setup +0.441 ns at slow and
hold +0.085 ns at fast (release 1.1's sign-off: +0.359 and +0.067 ns), 50,185 cells,
913,100 um2 and 56.67% utilisation. Sign-off's ``electrical`` and ``slack`` checks on it
(``signoff run signoff/tillite_mvr.toml --only electrical,slack``) passed, 19 of 19 and 39
of 39 items; no other sign-off check was run on V18.

The spare check with commit 0c054e6, run on start 8's final base, read 71 full clusters,
a largest distance of 136.6 um from a logic cell to a full cluster, 2,272 of 2,272 spare
pins with router access, and failed on the three ``PLACED`` flops alone.

Not done in R13 yet
-------------------

A start at commit 3326482 or later that passes both sign-off runs and every project
check, and is committed as the record; then release 1.2's ``--release`` run from an empty
build folder. Open before that start: the three spare flops that leave ``FIRM`` in the
route stage, and the spare flops far from their gate.
