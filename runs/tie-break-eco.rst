Tie-break ECO on the routed base: runs V1 to V14
================================================

The tie-break revision is made on the base's final database by three steps:
``eco/eco_netlist.tcl`` puts the patched synthesis's cones in place of the base's,
``flow/repair.tcl`` repairs and routes the nets that the change touched, and
``eco/eco_mend.tcl`` repairs setup on the extracted result and mends hold and antennas. The final stage is
the base's. V1 to V4 ran on R3c's database, V5 inside R4's ``make signoff``, V6 on R4's
base with ``make eco-final`` at commit 7443c8d, V7 to V9 on R4's base at commit c9d5c75
and later, V10 inside R5's ``make signoff``, and V14, the ECO netlist step alone, on the
release 1.0 base.

Size of the change
------------------

The statement of work estimated about 80 gates and four flops. The patched synthesis
(``build/tillite_mvr_eco/logs/patch.log``) changes the cones of the endpoints below. Three
implementations of the same rule were synthesised; V1 to V11 ran the first, V12 the
second and V13 the third:

=======================================  ========  ==============  ==============  ==============
cells in the cones of the endpoints      base      first (V1-V11)  second (V12)    third (V13)
=======================================  ========  ==============  ==============  ==============
endpoints                                          168             183             183
logic, without ABC's buffers             3,992     11,146          11,023          9,833
with ABC's buffers                       5,734     24,038          23,851          21,490
new flops                                          9               24              94
=======================================  ========  ==============  ==============  ==============

The rule is applied at every compare of both levels, as the specification asks. Each of
the 20 compares tests three error differences against the margin. In the first
implementation the nearer candidate came from sixteen L1 distances on vectors picked by
the quadrant winners, computed in the compare's own cycle, and only sub-block (0, 0)'s
nearer bit was registered; its nine flops were the four of ``CTRL.MARGIN``, the four of
the block's copy and that bit. In an earlier count with Yosys's generic gates, the
select unit grew from 6,728 to 12,902 cells, of which about 2,800 are the margin
compares, 780 the level-1 distances and 2,600 the level-2 distances. The second
registers all sixteen sub-blocks' nearer bits in slot 45 (24 flops). The third, the
one in the patch now, also registers the ten distances between the block vectors (70
flops, in every cycle: the vectors change only at a block's start), picks a level-2
distance from them by the candidates' one-hot codes, and tests each error difference
against the margin from its bits instead of by a compare with the margin and its
negative (94 flops in all). The specification's section on the revision's logic gives the
argument for the registered distances; the revision's bench (its eleven runs and the
tie-break run) passes on each implementation.

Cell count of the patched synthesis
-----------------------------------

The patched synthesis has 103,889 cells against the base's 56,816, although the rule
adds only 5,887 logic cells. We synthesised both again at commit 5ed58bb (``make synth
THREADS=4``, then ``make eco-synth THREADS=4``) and got the same counts
(``reports/.../synth_stat.txt``, SRAMs left out):

=====================================  ========  ========
cells after synthesis                  base      revision
=====================================  ========  ========
all                                    56,816    103,889
ABC's buffers                          13,752    54,920
delay cells and ties                   6         24
logic, flops included                  43,058    48,945
ABC's wire-load model                  ``50k``   ``100k``
=====================================  ========  ========

No setting differs between the two. Both logs show the same ABC command with
``abc_area.script``, the same clock period (8,510 ps) and the same driving cell and load,
and the extra buffers sit in every unit, not only in the changed cones. The area script
buffers with ``buffer -c``, which loads each net with the Liberty's wire-load model, and
the slow Liberty picks that model by area. ABC maps 309,677 um2 of logic for the base,
inside the ``50k`` model's range (190,512 to 317,520 um2), and 362,999 um2 for the
revision, which selects ``100k``. A net with one load then carries 44 fF of wire instead
of 14 fF, so the gain-based buffering put 54,931 buffers into the revision and 13,745
into the base. Run by hand on the same inputs (kept with ``abc -nocleanup``), ``buffer``
without ``-c`` put in 2,603 and 2,431.

The buffers never reach a layout: the base's floorplan removes them
(``REMOVE_ABC_BUFFERS``) and ``eco/netlist_patch.py`` leaves them out of the cones, so
the Makefile and ``flow/config.mk`` stay as they are. The larger model also upsizes some
of the revision's gates (663 ``sg13g2_nand2_2`` against 230), and the patch copies them as
they are. Note that the base's logic is within 2.5% of the model's boundary, so a small
growth of the base RTL would change its count in the same way. The revision's cells are
therefore counted without ABC's buffers, and its ``cells_added`` goal, which was the
cones' 21,490 cells with buffers, is now the patch's 9,833 logic cells and 94 flops plus
twice the 1,195 cells that ties, repair, hold mending and diodes added in V13, R6 and R7
(11,122 in all): at most 12,317.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - V1
     - new cells at the centroid of their connections, legalised
     - setup -13.5 ns at slow after repair_design; stopped
   * - V2
     - global placement of the new cells with the base locked
     - repaired setup +0.206 ns at slow, hold -0.037 ns slow and -0.069 ns fast on two
       or three endpoints; detailed route reached 0 violations, then repair_antennas
       crashed (23 antenna nets) before the database was saved
   * - V3, V4
     - no buffer removal in setup repair (V3), and no one-cycle margin (V4)
     - stopped with the session, results lost
   * - V5
     - V4's flow inside R4's ``make signoff`` (commit 23d62d0)
     - repaired setup +0.029 ns, hold -0.037 ns slow (3 endpoints) and -0.069 ns fast
       (6), all at window ``B_ADDR`` pins; detailed route done, then repair_antennas
       crashed again with 21 antenna nets
   * - V6
     - the mend step, buffer removal allowed again (commit 7443c8d)
     - see below

V6
--

V6 is ``make eco-final THREADS=8`` at commit 7443c8d on R4's base database, in a build
folder that held R4's base and R4's ECO netlist step. Its repair step gave the same
repaired slack as V5 (setup +0.029 ns at slow, hold -0.037 and -0.069 ns on the same
window address pins), so buffer removal made no difference there. The router finished
with 0 violations and left 23 antenna nets to the mend step.

The mend step's first start stopped in legalisation (``DPL-0033``, 69 overlaps).
``insert_buffer`` appends a number to the name it is given, so the new delay cells were
not found by name and stayed locked where they had been inserted. The script now takes
each cell from the driver of its new net. In the second start:

=====================================  =============================  ==================
step                                   setup WNS, slow                hold WNS, slow/fast
=====================================  =============================  ==================
repair step, extracted                 +0.250 ns                      -0.095 (5) /
                                                                      -0.106 ns (14)
mend, four rounds of delay cells       +0.250 ns (estimate)           +0.182 / +0.017 ns
final, extracted (flow report)         +0.164 ns                      +0.188 / +0.021 ns
=====================================  =============================  ==================

``[INFO FLW-0071] Hold round 1: 31 paths to mend, 22 delay cells.`` Four rounds put in
67 ``sg13g2_dlygate4sd1_1`` cells, all on branches of the window banks' own address
registers. ``check_antennas`` found 23 nets on the repair step's routing, 24 diodes went
in, the reroute left 3 nets, 4 more diodes went in, and the second reroute left none
(28 diodes). The router ended with 0 violations each time. 2,623 nets were routed again
in the mend step, most of them wires with extended points into ports and SRAM pins. The
final database holds 63,204 cells with 1,007,729 um2 of cell area, 59.69% of the core
with the macros, against 55,183 cells and 56.98% in the base.

Sign-off of V6
--------------

The sign-off run (``make signoff-checks REVISION=eco``, at commit 9e80e60, which adds
only a bench part to the revision's patch) showed that V6's layout is not complete:

::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 10756 of 62405 loaded nets have no or partial
            parasitics (unrouted or open?): eco_net__056022_, eco_net__056694_, ...
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  routing      5 of 6 items passed
            fail opens: 10756 of 62439 signal nets open: eco_net__097831_
            (eco_184188_/A1 on Metal1 at 975.780 988.300 um does not reach eco_184186_/Y), ...
    FAIL  lvs          10 of 11 items passed
            fail opens: 10756 opens: eco_net__021796_ is in 3 pieces, ...

A count on the final database confirmed both. 10,756 signal nets have no wire, every
one of them on the ECO's list of nets to route, and 10,755 of them are new nets of the
patch. The input ``rst_n`` drives a new gate (``eco_111049_``, a NAND2) beside its own
input buffer.

The cause of the first is in the repair step. It routes again by
``global_route -start_incremental`` and ``-end_incremental`` in a new session, and the
detailed router then routes the nets that lost their wires along the guides that the
database already holds. A net that the ECO created has never been routed globally, so
it has no guide, and the detailed router leaves it out without an error. Touching each
such net inside the incremental window did not help: on the ECO netlist, 1,430 of the
12,586 listed nets had guides before and after. Every timing figure of V6 above was
therefore taken with no wire on those nets, and none of them stands. The cause of the
second is in ``eco/eco_netlist.tcl``, which took the patch's port references to the
port's own net and not to the output of the buffer that the flow puts beside each
input pin. That is fixed in the script; V6 was built before the fix.

The other groups of V6's sign-off are listed in the run table. Since the layout is
incomplete, their passes say little about the revision.

V7 to V9
--------

V7 to V9 ran in the build folder that holds R4's base, at commit c9d5c75 (V7) and with
the edits to ``eco/eco_mend.tcl`` that V8 and V9 name, with ``THREADS=6`` and the base's
files kept as they were (``make eco-repair`` and ``make eco-final`` with ``-o`` on the
base's final database).

V7 is the repair step of commit fda2006 and later, with a whole global route of the ECO
netlist. The ECO netlist step added 11,155 cells, swept 4,422 and put the nine new flops
on leaves of ``clk`` and into two chains. The repair step's resizer ended at setup
+0.041 ns and hold +0.035 ns (fast) on its estimates; 1,404 cells were new, resized or
moved and 15,129 nets were routed again. The detailed router needed four passes
(22,604, 12,124, 12,632, 467, then 0 violations; 38 minutes 37 seconds at six threads)
and left 20 antenna nets. A count on the repaired database found a wire on every one of
its 62,398 signal nets with two or more pins. Of the 49,942 nets that the base and the
repaired database share, 45,275 have the same number of wire entries as in the base;
4,667 changed, 3,275 of them outside the ECO's list of nets: the repair step also routes
again the nets on its own new, resized or moved cells and the wires with extended
points into ports and SRAM pins, and the router may take up others; this count does
not tell those apart. Fill aside, 8 of the base's cells are
resized on the repaired database (two fanout buffers and six ``u_select`` flops, to
the next drive strength) and 5 of those 8 moved.

Extracted, V7's repair step missed setup: slow -0.724 ns, 93 endpoints, TNS -23.7 ns,
against +0.041 ns on the estimates (reports/eco_3_mend_start_slack.txt). The worst
paths run through the patch's logic into ``u_select`` (a ``sg13g2_buf_1`` fanout tree
of ``u_fetch.next_west`` driving 0.146 pF with a 0.92 ns edge, then 18 levels of the new
compare) and into the previous-frame window SRAMs' ``B_ADDR`` (-0.52 ns, through a chain
of four fanout buffers and a ``sg13g2_dlygate4sd3_1`` of 0.83 ns left by hold repair).
V6 showed setup as met because its 10,756 unrouted nets were timed on estimates. The
mend step of commit c9d5c75 does not repair setup, so V7 was stopped in its detailed
route.

V8 adds setup repair to the mend step, on the extracted wires: ``repair_design`` to the
flow's 1.5 ns slew limit, then ``repair_timing -setup`` with a 0.3 ns margin, buffer
removal allowed and no pin swaps, and every cell that is new or resized, and every net
whose pins changed, routed again. The resizer took setup from -0.724 to +0.001 ns and
then stopped with ``GRT-0703`` (no segment reaching a pin), because it ran inside an
incremental global route of the routed database. V9 runs the repair outside it, and the
mend step now routes its nets by a whole global route, as the repair step does.

V9 repaired setup to +0.001 ns at slow on the estimates (212 buffers inserted, 159 cells
upsized, 2 buffers removed, besides 28 buffers and 13 resizes for slew), 397 cells in
all and 707 nets changed. Three rounds of five delay cells left hold at +0.162 ns slow
and +0.003 ns fast. The first route took 1,985 nets, 20 diodes included, and the
router reached 0 violations; the antenna rounds then found 13, 5 and 6 nets, and each
round routed again the 1,250 wires with extended points as well. One net was still
over the rule after the third round. The step then stopped on a line of
``eco/eco_mend.tcl`` that had been edited while it ran (OpenROAD reads a script as it
goes), and its database was not written. Its edits are in commits 8694816 and ab41586:
diodes go at the violating pin instead of the cell's origin (a window SRAM is 703 um
wide), the wires with extended points are routed again only at the session's first
route, and a warning names any antenna net left after three rounds.

V10
---

V10 is the revision's side of R5: the ECO netlist and repair steps of commit c9d5c75
inside R5's ``make signoff`` (eight threads), and then, in the same build folder,
``make eco-final THREADS=8`` at commit ab41586 for the mend and final steps. Its repair
step gave V7's figures (the router's passes left 22,604, 12,124, 12,632, 467 and 0
violations, as in V7 at six threads), and its mend step V9's up to the first route.
That route took 1,985 nets and ended with 0 router violations and 11 antenna nets; one
round of 11 diodes at the pins, with only those 11 nets routed again, left none. The
step reports 397 cells new or resized for setup, 15 delay cells, 31 diodes and 1,996
nets routed again; the final database holds 63,453 cells with 1,011,196 um2 of cell
area (59.80% of the core with the macros).

The final stage's extraction (reports/6_final_slack.txt):

=====================================  ==========================================
figure                                 V10
=====================================  ==========================================
setup WNS ``clk``, slow / fast         -1.678 ns (50 endpoints, TNS -32.1) / +3.072
hold WNS ``clk``, slow / fast          +0.210 / -0.040 ns (1 endpoint)
``aclk`` setup and hold                +5.322 / +0.396 ns slow, +6.996 / +0.109 fast
``clk`` insertion, slow / fast         2.288 to 2.536 ns / 1.019 to 1.143 ns
``aclk`` insertion, slow / fast        0.429 to 0.447 ns / 0.182 to 0.203 ns
one-cycle path, slow                   +0.142 ns, ``u_select.block_margin[1]`` to
                                       ``u_win_prev_1`` ``B_ADDR[3]``
=====================================  ==========================================

The worst setup path runs from ``u_select.quadrant_winner[5]`` through 17
``sg13g2_buf_1`` rebuffer cells in a row, 16 from the mend step (``rebuffer30910`` to
``rebuffer30924`` and ``rebuffer30833``) and one from the repair step (``rebuffer30425``), between
``eco_104337_`` at (614.9, 805.1) um and ``eco_104463_`` at (611.5, 812.7) um. The
resizer had put each at one spot and timed it there; legalised, they lie between x 548
and 680 um and y 737 and 858 um and take 3.3 ns. The hold miss is the write address
``A_ADDR[6]`` of ``u_win_prev_1`` (-0.040 ns), which the mend step left alone because it
was above 0 on the estimates. Commit a772f6d takes out rebuffer chains longer than three
after the setup repair, as the tree stage does after placement, repairs setup again by
sizing only, and mends every hold endpoint below 0.1 ns.

V11
---

V11 is the mend step of commit a772f6d on V7's repair step, in the build folder that
holds R4's base, at six threads. The first setup repair again reached +0.001 ns on the
estimates (212 buffers, 159 cells upsized); the chain search then found 132 cells in
rebuffer chains longer than three (``remove_buffers`` took out 134 buffers), and the
sizing-only repair after it stopped at -1.222 ns on the estimates (30 endpoints, TNS
-14.4 ns; 52 cells upsized). The hold floor of 0.1 ns gave three rounds of 13, 9 and 6
delay cells and left hold at +0.341 ns slow and +0.101 ns fast. Since setup was missed
before any routing, V11 was stopped in its first route. Taking the chains out
therefore does not close setup by itself: the buffering that the resizer chose is
needed, but not at the places that legalisation gives its cells in the crowded area of
the new logic.

Probe: legalisation against the setup estimates
-----------------------------------------------

A probe script, not part of the flow, ran the mend step's repairs on V7's repair step
(six threads) and legalised the new and resized cells after each setup repair, with a
fresh placement estimate after each legalisation:

==============================  =====================  ==================================
step                            setup WNS, slow        cells
==============================  =====================  ==================================
repair step, extracted          -0.724 ns, 93 ends
setup repair 1                  +0.001 ns              212 buffers, 159 upsized
legalised                       -1.302 ns, 48 ends     largest move 127.7 um; 132 cells
                                                       in rebuffer chains
setup repair 2                  -0.434 ns, 27 ends     300 buffers, 172 resized
legalised                       -3.259 ns, 54 ends     largest move 167.3 um; 335 cells
                                                       in rebuffer chains
==============================  =====================  ==================================

The estimates give out at legalisation, not at extraction: the resizer puts its
buffers where the new logic already fills the rows, and legalisation moves them up to
167 um away. Repeating the repair makes it worse. Setup on the revision needs room for
repair cells beside the new logic (placement padding or a lower density when the ECO
netlist step places the new cells), or repair that legalises as it goes; neither has
been tried.

A second probe ran the ECO netlist step again in a scratch folder, once as it stands
and once with two sites of placement padding on each side of the new ``eco_*`` cells,
and then the same setup repair and legalisation on placement estimates alone (no
extraction):

==============================  =====================  =====================
step, setup WNS at slow         no padding             padding 2 + 2 sites
==============================  =====================  =====================
ECO netlist, estimates          -25.502 ns             -27.605 ns
setup repair                    +0.172 ns              -1.649 ns
legalised                       -0.431 ns (moves up    -5.743 ns (moves up
                                to 197.8 um)           to 253.8 um)
==============================  =====================  =====================

Padding spreads the new cells further and makes both figures worse, which points to
rows beside the level select that are short of room. The base was planned for the
change that the statement of work estimated (about 80 gates and four flops): its
clock-target check asks for room on the clock leaves near the level select (at least four
loads; 271 found) and nothing more than the core's ordinary whitespace (56.98%
utilisation with the macros), and the patched synthesis puts 11,146 logic cells
there. What is left to try: a
smaller implementation of the rule in the RTL patch (the compares and distances that
the 20 selects repeat), a placement of the new cells that may use the whitespace of a
wider area with the repair cells counted in, or repair that legalises as it goes. The
base's floorplan is signed off and is not changed for the revision.

Sign-off of V10
---------------

``make signoff-checks REVISION=eco SIGNOFF_CORES=8 THREADS=4`` at commit ab41586 in
R5's build folder, on V10's final database::

    SIGNOFF FAIL tillite_mvr_eco (not signed off): 29 passed; failed: slack, record;
    not applicable: rebuilt, levels, faults
      fail setup/func/slow_1p08V_125C: -1.6775 ns (at least 0),
        u_select.quadrant_winner[5]$_DFFE_PN0P_/Q to u_select.sub_block_vector[35]$_DFFE_PN0P_/D;
        50 of 14418 endpoints miss, by 32.13 ns in all
      fail hold/func/fast_1p32V_m40C: -0.039728 ns (at least 0),
        u_loader.window_write_addr[6]$_DFFE_PP_/Q to u_win_prev_1.u_sram.u_macro/A_ADDR[6]
      fail hold/shift/fast_1p32V_m40C: -0.039744 ns, the same path
      error run: runs/signoff.csv has no row for tillite_mvr_eco: run once with --record

The ``record`` error is the missing row of a revision that has never passed; the row is
to be written by a passing run. Every other group passed, among them ``routing``,
``parasitics``, ``lvs`` (11 of 11), ``drc`` (3 of 3, 4,773 s), ``antenna``,
``electrical`` (19 of 19: ``rst_n`` now meets its input buffer first), ``frozen`` (ports,
pins, pin order, outline and clock tree unchanged but for the nine listed flops),
``equiv`` and ``rtl`` against the patched RTL, ``bench``, ``gatesim``, ``coverage`` and
``mutants``, and ``goals`` (6 of 6). Its figures: 12,743 cells added (at most 24,047),
4,422 removed, 30 resized, 18 moved (at most 150), 22,485 nets routed again; 1,011,200
um2 of cell area, 4,369,400 um of wire, 103.83 mW on the sustained workload at margin 6.
The project's checks: the SRAMs at their base places (10 passed), scan shift through
8 chains of 6,975 flops (the base's 6,966 and the nine new ones, four in one chain and
five in another), and four-state simulation of the patched RTL, the revision's netlist
and its layout (5,165, 5,164 and 5,164 checks).
The clock targets passed (8 of 8): ``clk`` insertion 2.242 to 2.498 ns at slow (skew
0.256 ns) and 1.017 to 1.145 ns at fast (0.128 ns), ``aclk`` 0.424 to 0.442 and 0.177
to 0.196 ns, 6,914 ``clk`` sinks, and 266 loads of room left on the 384 leaves beside
the level select. The margins check, with no one-cycle margin asked of the revision,
failed at the fast corner on the same hold miss (``A_ADDR[6]`` of ``u_win_prev_1``,
-0.040 ns) and passed the rest:

=========  ===========================  =================  =============================
corner     one-cycle path, base (R5)    revision (V10)     hold at window address, V10
=========  ===========================  =================  =============================
slow       +1.709 ns                    +0.142 ns          +0.210 ns
typical    +4.411 ns                    +3.352 ns          +0.052 ns
fast       +5.827 ns                    +5.038 ns          -0.040 ns (fails)
=========  ===========================  =================  =============================

V10's one-cycle figure at slow is taken on a layout that misses setup elsewhere by
1.678 ns, so it is not the revision's final figure.

V12
---

V12 is the second implementation (sixteen registered nearer bits) on R5's base, in R5's
build folder, at six threads: ``make eco-mend`` with the base's final database and
netlist held as made (``-o``). The ECO netlist step added 11,047 cells (24 flops) and
swept 4,422. The repair step's estimates gave setup +0.035 ns at slow and hold -0.026 ns
slow and -0.064 ns fast at window ``B_ADDR`` pins; it changed, added or moved 1,226 cells,
routed 14,846 nets again with 0 router violations, and left 32 antenna nets to the mend
step. On its extraction setup was -0.560 ns at slow (38 endpoints, TNS -5.9 ns) and
hold -0.099 ns at fast (24 endpoints). The worst paths were four kinds:

==============================================================  ==========================
path, slow corner, extracted                                    worst slack
==============================================================  ==========================
block-vector register, level-1 distances, quadrant compare      -0.560 ns (``u_fetch.next_west[0]``
                                                                to ``quadrant_winner[8]``)
quadrant winner, picked vectors, level-2 distances, slot 45     -0.38 ns (``sub_block_nearer[13]``)
one-cycle path to the window banks' ``B_ADDR``                  -0.36 ns
sub-block compare                                               -0.28 ns
==============================================================  ==========================

The distances, computed in the compare's own cycle from vectors picked by one-hot codes,
were two of the four. V12 was stopped at the start of its mend step, and the third
implementation, which takes every distance off those paths, went into V13.

V13
---

V13 is the third implementation (registered distances between the block vectors, the
sixteen registered nearer bits and the margin tests from the difference's bits), commit
6b967b8, on R5's base in R5's build folder at eight threads: ``make eco-repair``, then
``make eco-mend`` and ``make eco-final``, with the base's final database and netlist held
as made (``-o``). R6 (below) repeats it inside ``make signoff``.

=====================================  =====================  ==========================
step                                   setup WNS, slow        hold WNS, slow / fast
=====================================  =====================  ==========================
ECO netlist, estimates                 -0.099 ns, 2 ends      -0.876 / -0.431 ns
repair step, repaired, estimates       +0.076 ns              +0.033 / -0.052 ns
repair step, extracted                 -0.593 ns, 29 ends     -0.013 / -0.093 ns
mend step, setup repaired              +0.303 ns              -0.013 / -0.093 ns
mend step, hold mended                 +0.303 ns              +0.316 / +0.101 ns
final, extracted                       +0.118 ns              +0.327 / +0.071 ns
=====================================  =====================  ==========================

The ECO netlist step added 9,927 cells, 94 of them flops, and swept 4,422; 72 of the new
flops found room on leaves of the select unit's own flops and the rest on other leaves of
the same ungated clock root (55 beside fetch flops). The repair step changed, added or
moved 1,073 cells and routed 13,705 nets again (0 router violations, 23 antenna nets left).
On its extraction the distance paths of V12 were gone; what missed was the one-cycle path
into the window banks' ``B_ADDR`` (-0.593 ns, from ``block_margin`` through buffer trees of
``sg13g2_buf_1`` and a hold delay cell) and the sub-block compares (-0.24 ns). The mend
step's setup repair on the extraction reached +0.303 ns with 131 new or resized cells and
found no rebuffer chain to remove; its hold floor took four rounds and 70 delay cells; 48
diodes in two rounds left 0 antenna nets, and 1,662 nets were routed again with 0 router
violations. The final database has 61,849 cells and 993,375 um2 of standard cells
(59.23% of the core with the macros). The flow's final report, on the final extraction:

=========  ======================================  =====================
corner     setup WNS                               hold WNS
=========  ======================================  =====================
slow       +0.118 ns (``u_lanes`` sum to           +0.327 ns
           ``u_win_next_0`` ``B_ADDR[2]``)
fast       +3.073 ns                               +0.071 ns
=========  ======================================  =====================

The one-cycle path (``block_margin`` to ``u_win_prev_1`` ``B_ADDR[5]``) has +0.255 ns at
slow in the same report. The layout picture is ``v13-routed.png``.

Sign-off of V13
---------------

``make signoff-checks REVISION=eco SIGNOFF_CORES=4 THREADS=4`` in R5's build folder, on
V13's final database, with the ``signoff/pending`` of commit 6b967b8 (V10's rows still
in it). It was stopped during DRC, once R6 (below) had made the same layout, to leave the
cores to R6's sign-off; ``drc``, ``gatesim``, ``goals`` and ``macros`` had not finished and
the project's checks had not started. Of the groups that finished, every one passed but
``slack``, whose 42 items all met their limits and which failed only because the three
slack rows of ``signoff/pending`` covered nothing any more (``nothing fails under the
pending row ...: remove the row``); the rows were removed in commit 68ff5e1. Passed:
``lock``, ``design``, ``size``, ``structure``, ``placement``, ``crossings``, ``bench`` (16),
``frozen`` (6: ports, pins, pin order, outline and clock tree as the base's but for the
listed new flops), ``equiv`` and ``rtl`` against the patched RTL, ``electrical`` (19),
``parasitics``, ``corners``, ``grid``, ``routing``, ``exceptions``, ``constrained``,
``clocks``, ``sdc``, ``antenna``, ``ir``, ``lvs`` (11), ``power``, ``coverage`` and
``mutants``. Worst slack in its timing reports (every check of the mode, recovery and
output paths included):

=========  ==============================  ==============================
corner     ``func``, max / min             ``shift``, max / min
=========  ==============================  ==============================
slow       +0.118 ns / +0.327 ns           +2.078 ns / +0.327 ns
typical    +2.168 ns / +0.188 ns           +4.725 ns / +0.188 ns
fast       +3.070 ns / +0.071 ns           +6.235 ns / +0.071 ns
=========  ==============================  ==============================

The worst setup path at slow is a lane sum into ``u_win_next_0`` ``B_ADDR[2]``, and the
worst hold path at fast is V10's failing one, ``u_loader.window_write_addr[6]`` into
``u_win_prev_1`` ``A_ADDR[6]``, now +0.071 ns after the mend step's hold floor.

R6 and the four-state finding
-----------------------------

R6 (``r6-two-revisions.rst``) built the third implementation again inside ``make
signoff`` at commit 6b967b8 and signed it off at commit 68ff5e1. Its project checks on
the revision passed but one: the SRAMs at their base places (10 of 10), scan shift
through 8 chains of 7,060 flops (chains 5 and 6 longer than the base's by 90 and 4), the
clock targets (8 of 8) and the margins at each corner (one-cycle path +0.255, +3.436 and
+5.180 ns; hold at the window address pins +0.410, +0.191 and +0.071 ns), and four-state
simulation of the revision's netlist and layout (5,164 checks each). The four-state run
of the patched RTL failed: Icarus refused the select unit's distance pick (``A reference
to a net or variable ('i') is not allowed in a constant expression``), a variable index
into a two-dimensional packed function argument that Verilator, Yosys and sign-off's
simulators accept.

The patch now passes the distance table to that function as one flat vector and picks an
entry with an indexed part-select. On it, the four-state run of the patched RTL passes
(``FOUR-STATE PASS: 5165 checks of every control output``), and the revision's ``lock``,
``design``, ``bench`` (16), ``coverage`` and ``mutants`` checks pass. Its synthesis at four
threads gave R6's netlist with every line equal once the ``src`` attributes (paths and line
numbers) are taken out, and ``eco/netlist_patch.py`` on it wrote a patch script with R6's
checksum (e7e23fbb...), so the ECO steps, which read only that script and the base
database, start from R6's inputs. The revision has not been built or signed off from this
commit.

V14: the new flops over every chain of their clock
--------------------------------------------------

Up to R7 the ECO netlist step stitched each unit's new flops into one chain, ahead of the
unit's base flop nearest their middle, so the select unit's 90 made chain 5 1,074 flops
long, and the tester's shift time follows the longest chain. From commit a5c735b the step
traces every chain from its ``scan_in`` port along SCD and Q, through the 452 buffers and
delay cells that hold repair left on the base's scan paths, and gives the chains of each
clock an even share of that clock's flops: (6,887 + 94) / 7 rounded up, 998 on ``clk``.
Pairs of a new flop and a chain are then taken nearest first, by the distance to the
chain's nearest base flop, until each chain has its share, and the new flop goes in just
ahead of that base flop, never ahead of a synchroniser's second stage. The ``aclk``
chain takes no new flop.

V14 is ``make eco-netlist THREADS=4`` at commit a5c735b on the release 1.0 base, which had
been rebuilt in another folder and was copied with its stamps. That folder's repair stamp
was rewritten by another make run while it was copied, so the base's final database and
netlist were held as made (``-o``). The patch script has R6's checksum (e7e23fbb...), and
the step added 9,927 cells and swept 4,422, as in R7. For the row of R7's stitching, the
step of commit 5ed58bb ran on the same base in a scratch folder; its lengths are R7's.

=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
chain                  0      1      2      3      4      5      6      7      total
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
base                   984    984    984    984    984    984    983    79     6,966
stitching by unit      984    984    984    984    984    1,074  987    79     7,060
V14                    993    998    998    998    998    998    998    79     7,060
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====

``tests/scan/scan_shift.sh`` on V14's ``eco_1_netlist.odb`` flushed 600 bits through
every chain::

    SCAN SHIFT PASS: 8 chains, 7060 flops

The scan wires into and out of the 94 new flops add up to 34,158 um (Manhattan, between
cell origins) against 56,987 um with the stitching by unit, since each new flop now
joins a chain near it instead of a run through the whole select unit. The repair, mend
and final steps and the sign-off were not run with this stitching, so its shift-mode
hold and routing are unchecked, and the integration notes still give R7's lengths.

