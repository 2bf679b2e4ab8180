R17: record run with spare clusters over every free site
========================================================

In run R16 the spare check failed on the reach alone: a repair buffer on a window read
address, north of ``u_win_prev_3``, lay 150.4 um from the nearest full cluster in the
base (``wire15090``) and 150.6 um in the revision (``wire23157``), over the
specification's 150 um. The clusters were placed after global placement for the logic
cells present then, at a reach of 140 um, and the tree, repair and the ECO add cells
later. R17 is the same RTL and floorplan laid out with the clusters placed so that every
free site is covered.

Change
------

``flow/spares.tcl`` (commit b58a390): after the grid and the four named clusters, a
cluster is added at the farthest of the points every 5 um along the middle of every row
while any lies more than 140 um from a cluster's place, so that a cell that a later step
places anywhere in a row lies within 142.5 um of one. A cluster's cells are laid about
its place, with the middle of their centres on it; before, the row of cells started at
the place, and its middle lay about 15 um east of it. On R16's placed database the rule
gave 75 clusters (70 before) in 9 s, and every cell of R16's final base lay within
135.5 um of one of the 75 places. The specification's section Spare cells says the same
(commit d5e72ae).

How it was run
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in ``/work/main`` at commit d5e72ae,
from an empty build folder on a new machine. The run started at 10:34 on 26 December
2026; placement wrote ``[INFO FLW-0092] Spares: 75 clusters of 9 cells.`` at 10:41, the
base's final database was written at 12:40, the revision's at 14:03, and the revision's
checks ended at 14:57. ``--record`` wrote both revisions' figures to
``runs/signoff.csv``, the revision's from its failing sign-off run. CI (``.ci/run`` in
a fresh clone of d5e72ae with an empty HOME, ``THREADS=4``) passed in 18 minutes 33
seconds beside the run's placement. At da7ebc9, which adds the spare check's change and this
record, it passed in 14 minutes 32 seconds.

Base
----

The repair round's report read setup +0.378 ns at slow and hold +0.100 ns at fast on
its estimates; on the repaired extraction the mend stage read +0.123 and +0.054 ns,
buffered 198 SRAM inputs, placed 11 delay cells, 25 diodes at SRAM inputs and 4 for
antennas, and found no cell moved but its own.

Sign-off ended::

    SIGNOFF PASS tillite_mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ================  ================
figure                              R16               R17
==================================  ================  ================
power on the workload, typical      75.880 mW         75.821 mW
clock network                       26.79 mW          26.74 mW
sequential, combinational, SRAMs    17.23, 9.24,      17.26, 9.20,
                                    22.62 mW          22.62 mW
setup at slow, typical, fast        +0.316, +2.042,   +0.405, +2.094,
                                    +2.948 ns         +2.960 ns
hold at slow, typical, fast         +0.326, +0.181,   +0.328, +0.186,
                                    +0.097 ns         +0.085 ns
one-cycle path at slow (margins)    1.580 ns          1.694 ns
``clk`` skew at slow (sign-off)     0.672 ns          0.692 ns
placed cells, cell area             49,704,           49,772,
                                    905,894 um2       906,888 um2
utilisation                         56.44%            56.47%
static drop, VDD and VSS            1.50, 1.12 mV     1.25, 1.06 mV
spare clusters, reach               70, 150.4 um      75, 137.0 um
==================================  ================  ================

The size is R16's (34,287 logic cells, 43,372 after synthesis), since the RTL is the
same; mutants (27 of 30 and 19 of 20), coverage (lines 100%, branches 99.75%) and the
bench's cycles (110 a block, 68 of latency) are R16's too.

The project's checks all passed: floorplan 58 of 58; the SRAM joints, six windows, no
marker of either deck; scan shift through 8 chains of 7,026 flops (988 to 994 on
``clk``, 79 on ``aclk``); four-state simulation of the RTL, the netlist and the layout
(5,165, 5,164 and 5,164 checks); clock targets 8 of 8 (``clk`` skew 0.684 ns at slow on
the check's extraction, insertion 1.847 to 2.531 ns; room for 414 more loads beside the
level select, at least 94); margins at every corner (one-cycle path 1.694, 4.240 and
5.679 ns, at least 1.5; hold at the window address pins +0.629, +0.339 and +0.187 ns).
The spare check read:

==========================================  ===========================================
figure                                      value
==========================================  ===========================================
clusters, all full                          75: 7 to 11 in each ninth of the core
spare cells                                 675 (11,022.5 um2), 1.41% of 47,789 logic cells
ties                                        225
largest distance to a full cluster          137.0 um, at ``_41980_`` (427.9, 576.5); limit 150 um
spare pins with router access               2,400 of 2,400
failures                                    0
==========================================  ===========================================

Revision
--------

The four ECO steps on R17's base: the netlist step added 9,805 cells and swept 4,424 of
the base's; the repair step changed 1,097 cells and routed 15,256 nets again, with 87
diodes at SRAM inputs; the first mend step changed 155 cells for setup (22 cells of
rebuffer chains removed), placed 324 delay cells in four hold rounds, 24 diodes at SRAM
inputs and 52 for antennas, and routed 3,968 nets again; the fourth step changed 17
cells for SRAM pins and setup, placed 24 diodes at SRAM inputs and routed 3,211 nets
again, then ran three rounds of antenna diodes on one net and warned that it still
broke the rule (``FLW-0078``, below). Both mend steps found no cell moved but their own.

Sign-off ended::

    SIGNOFF FAIL tillite_mvr_eco (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record

==================================  ================  ================
figure                              R16               R17
==================================  ================  ================
power on its workload, typical      76.711 mW         76.748 mW
clock network                       27.11 mW          27.13 mW
sequential, combinational, SRAMs    17.70, 9.30,      17.71, 9.31,
                                    22.60 mW          22.59 mW
setup at slow, typical, fast        +0.343, +2.144,   +0.421, +2.080,
                                    +2.991 ns         +2.948 ns
hold at slow, typical, fast         +0.326, +0.163,   +0.330, +0.179,
                                    +0.068 ns         +0.074 ns
one-cycle path at slow (margins)    +0.464 ns         +0.426 ns
``clk`` skew at slow (sign-off)     0.697 ns          0.718 ns
placed cells, cell area             56,434,           56,623,
                                    975,233 um2       977,552 um2
utilisation                         58.65%            58.73%
cells added, moved (goals)          11,058, 11        11,168, 9
static drop, VDD and VSS            1.49, 1.13 mV     1.24, 1.06 mV
spare reach                         150.6 um          137.0 um
==================================  ================  ================

``frozen`` passed 6 of 6 and ``goals`` 7 of 7 (at most 12,317 cells added and 150
moved, power at most 79.2 mW). The size is R16's (40,188 logic cells, 50,757 after
synthesis). Mutants 27 of 30 and 19 of 20, lines 100% and branches 99.76%.

``antenna`` failed on one net: ``clknet_sram_delay_521358``, from
``clkbuf_sram_delay_521367`` at (361.4, 476.3) to the ``A_CLK`` pin of
``u_fetch.u_vec_odd`` at (123.7, 447.6), breaks the Metal3 cumulative ratio at 247.33
against 200 (the flow's own rounds judge 180, nine tenths). The pin lies on the vector
SRAM's south edge, above a 43 um channel without rows (the rows end at y = 404.46 um),
and the diodes on the net (one at the SRAM's edge from the base's routing stage, one
from each of the base's repair and mend steps and of the three ECO steps, and the fourth
step's three antenna diodes), each placed at the pin and legalised, lie 83 to 98 um from
it. That is beyond the 80 um reach of ``sram_input_diodes``, which is why every step
added another. The router joined them to the net through Metal4. In the base the pin's Metal2 rises to
Metal4 after 0.85 um of Metal3, and the net passes. The fourth ECO step's reroute took
the pin's Metal2 down 8.7 um into the Metal3 trunk from the driver, 240 um long, so
the pin's Metal3 island holds the whole trunk and no diode; its three antenna rounds
added a diode each and routed the net again to the same wires (ratio 247.10, then
247.33 three times).

Four trials on a copy of the revision's ``eco_4_mend`` database, outside the flow, did
not mend the net: the net's wires destroyed, then a whole global route, OpenROAD's
``repair_antennas -jumper_only`` (which found no violation on the global route) and a
detailed route gave the same wires; an incremental global route with the signal layers
set to Metal4 and Metal5 gave the same wires; a whole global route and a detailed route
with the layers set to Metal4 and Metal5 stood at 251 router violations after three
passes and was stopped. A fourth trial put a diode in the row nearest the pin (y =
400.68 um) with the seven cells within 12 um of it free to move; legalisation put it at
(123.4, 347.8), 100 um from the pin, and the trial was stopped before routing. With the
fillers taken out of that database, no gap of a diode's width (1.44 um) lies within the
flow's 80 um of the pin in any row; the nearest in a window of 80 um each way round it
is at (154.6, 378.0), 99 um away. The miss is listed in ``signoff/pending`` as
``tillite_mvr_eco:antenna:nets``; ``signoff run signoff/tillite_mvr_eco.toml --only
antenna`` on R17's revision then reads ``OPEN``.

The project's checks: the ten SRAMs at their base places (10 of 10); the SRAM joints,
six windows, no marker of either deck; scan shift through 8 chains of 7,120 flops (1,005
to 1,006 on ``clk``, 79 on ``aclk``); four-state simulation (5,165, 5,164 and 5,164
checks); clock targets 7 of 7 (``clk`` skew 0.708 ns at slow on the check's extraction,
insertion 1.850 to 2.558 ns); margins (one-cycle path +0.426, +3.494 and +5.203 ns;
hold at the window address pins +0.481, +0.276 and +0.148 ns). The spare check's reach
passed (137.0 um, at the same cell as in the base), the base's 675 spare cells and 225
ties are unchanged (0 missing or changed), and 2,400 of 2,400 spare pins have router
access; it **failed** on one item: ``spare_66: the flop's Q reaches eco_diode_22/A off
the chain``. ``eco_diode_22`` is an antenna diode that the first mend step put on the
spare flop's scan-chain net. A diode passes no signal, so the check now leaves
``sg13g2_antennanp`` loads out (commit 7cfec17). Run again on R17's revision with that
change, it passes (no failure). On a copy of the revision's final database with
``spare_66_inv/A`` moved from its high tie to the flop's ``Q``, the changed check fails,
with ``spare_66: the flop's Q reaches spare_66_inv/A off the chain`` among its failures.

Left open
---------

- The revision's antenna net above: the revision is not signed off.
- ``make antenna-strict``, ``make fast-ir`` with ``make current-density``, the hand-off
  views and ``make slow-ir`` were not run on R17.
