R16: record run with the back-to-back SRAM pairs one row apart
==============================================================

The base and the revision of run R15 broke two of the kit's rules that sign-off does not
judge: where previous-frame bank 3 sat on next-frame bank 3 at the east edge, and the
two vector SRAMs on each other at the west edge, edge to edge at y = 638.82 um, the two
SRAMs' own NWell and Metal2 shapes lie closer than NW.b (0.62 um) and M2.b (0.21 um)
allow. Sign-off's drc reads the kit's SRAMs as black boxes and passed both GDS files. R16
is the same RTL laid out with the upper SRAM of each pair a row (3.78 um) higher.

The joint
---------

The kit's main deck (``ihp-sg13g2.drc``, flat mode) was run on a window cut round the
joint of two window SRAMs of the kit placed as the floorplan had them (R0 below, MX
above), with the space between them varied:

==================  ===========================================
space (um)          markers at the joint, main deck
==================  ===========================================
0, as in R15        NW.b 4, M2.b 1,034
0.42                NW.b 132
0.84                none
1.26, 2.1, 3.78     none
==================  ===========================================

The maximal deck (``rule_decks/sg13g2_maximal.drc``) gave no marker at the joint at any
of these spaces. Abutted, the vector SRAM pair gives 328 M2.b markers. The NW.b markers
of the window pair lie at x = 0.39, 285.94, 416.89 and 702.44 um from the SRAM's west
edge, which are the places in the R15 GDS that the fault report gave (1810.36, 2095.91
and 2226.86 um, with the SRAM's west edge at 1809.97 um).

Changes
-------

- ``flow/floorplan.tcl``: the upper SRAM of each pair stands at the middle plus one row;
  the port regions above the pairs are still counted from the middle, so that no signal
  pin moved. An abstract written from R16's floorplan database gave a pin table equal to
  ``doc/pins.rst`` in every signal pin.
- ``flow/check_floorplan.tcl``: each pair one row apart (58 checks). On a copy of R16's
  placed database with the two upper SRAMs moved back down by 3.78 um, the check failed
  on both pairs (56 passed, 2 failed).
- ``tests/layout/macro_joints.py`` (``make macro-joints``, in ``make signoff-checks``):
  every pair of SRAMs less than 45 um apart, a window cut 12 um into both and past the
  ends of their joint, both decks in flat mode; every marker more than 0.5 um inside the
  window fails it. Its self-test (``make macro-joints-selftest``, in ``make ci``) builds
  both abutted pairs from the kit's GDS and passes only if the check fails on both.

How it was run
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in ``/work/main`` at commit 715b7f0,
from a build folder that held only the synthesis netlist of a start at 92d620c that was
stopped in placement (synthesis has the same inputs). The run started at 00:23 on 26
December 2026; the base's final database was written at 01:47, the revision's at 02:47,
and the revision's checks ended at 03:33. The two commits made during the run (63196fa
and 2d6ac74) change only ``tests/layout/macro_joints.py``, which both revisions' checks
ran at 2d6ac74.

Base
----

The repair round's report read setup +0.271 ns at slow and hold +0.100 ns at fast before
the mend stage, which buffered 195 SRAM inputs, placed 11 delay cells, 26 diodes at SRAM
inputs and 2 for antennas, and found no cell moved but its own.

Sign-off ended::

    SIGNOFF PASS tillite_mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ================  ================
figure                              R15               R16
==================================  ================  ================
power on the workload, typical      76.337 mW         75.880 mW
clock network                       27.21 mW          26.79 mW
sequential, combinational, SRAMs    17.25, 9.26,      17.23, 9.24,
                                    22.62 mW          22.62 mW
setup at slow, typical, fast        +0.458, +2.325,   +0.316, +2.042,
                                    +3.146 ns         +2.948 ns
hold at slow, typical, fast         +0.317, +0.157,   +0.326, +0.181,
                                    +0.064 ns         +0.097 ns
one-cycle path at slow (margins)    1.760 ns          1.580 ns
``clk`` skew at slow (sign-off)     0.699 ns          0.672 ns
placed cells, cell area             49,746,           49,704,
                                    909,675 um2       905,894 um2
utilisation                         56.56%            56.44%
static drop, VDD and VSS            1.11, 1.05 mV     1.50, 1.12 mV
==================================  ================  ================

The worst setup path at slow is an output, ``u_fetch.sram_read[1]`` to ``bvec_ready``
(+0.316 ns); the worst between registers has +0.527 ns. The worst VDD drop, 1.50 mV
against R15's 1.11, is at ``clkbuf_5_28_0_clk`` (1763.8, 764.1), 46 um west of
``u_win_prev_3``; its cause was not traced (the limit is 3%, 36 mV). The size is R15's
(34,287 logic cells, 43,372 after synthesis), since the RTL is the same; mutants,
coverage and the bench's cycles are R15's too.

The project's checks: floorplan 58 of 58; the SRAM joints, six windows (both pairs 3.78
um apart, four gaps of 20 um in the north and south rows), no marker of either deck;
scan shift through 8 chains of 7,021 flops (989 to 993 on ``clk``); four-state
simulation of the RTL, the netlist and the layout (5,165, 5,164 and 5,164 checks); clock
targets 8 of 8 (``clk`` skew 0.666 ns at slow on the check's extraction, insertion 1.830
to 2.496 ns; room for 414 more loads beside the level select, at least 94); margins at
every corner (one-cycle path 1.580, 4.214 and 5.665 ns, at least 1.5; hold at the window
address pins +0.511, +0.284 and +0.162 ns). The spare check **failed** on one item: 70
clusters, 2,240 of 2,240 spare pins with router access, but the repair buffer
``wire15090`` at (1883.5, 822.1), on a window read address between its driver placed at
(982.6, 718.2) and ``u_win_prev_3``'s pin face, lies 150.4 um from the nearest full
cluster, over the 150 um target. The clusters are placed after global placement, for the
cells then present, at a reach of 140 um; the buffers that repair adds later are not
counted, and this one landed in free area north of ``u_win_prev_3``.

Revision
--------

The four ECO steps on R16's base: the netlist step added 9,805 cells and swept 4,429 of
the base's; the repair step changed 1,152 cells and routed 15,308 nets again; the first
mend step changed 161 cells for setup, placed 135 delay cells and 77 diodes (21 at SRAM
inputs) and routed 3,704 nets again; the fourth step changed 10 cells for SRAM pins and
setup, placed 6 delay cells and 22 diodes and routed 3,204 nets again. Both mend steps
found no cell moved but their own. Scan chains of 1,000 to 1,006 flops on ``clk`` and 79
on ``aclk`` (7,115 flops).

Sign-off ended::

    SIGNOFF PASS tillite_mvr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ================  ================
figure                              R15               R16
==================================  ================  ================
power on its workload, typical      77.280 mW         76.711 mW
clock network                       27.62 mW          27.11 mW
sequential, combinational, SRAMs    17.72, 9.35,      17.70, 9.30,
                                    22.59 mW          22.60 mW
setup at slow, typical, fast        +0.337, +2.323,   +0.343, +2.144,
                                    +3.152 ns         +2.991 ns
hold at slow, typical, fast         +0.319, +0.184,   +0.326, +0.163,
                                    +0.096 ns         +0.068 ns
one-cycle path at slow (margins)    +0.337 ns         +0.464 ns
``clk`` skew at slow (sign-off)     0.709 ns          0.697 ns
placed cells, cell area             56,578,           56,434,
                                    980,767 um2       975,233 um2
utilisation                         58.83%            58.65%
cells added, moved, resized,        11,175, 15, 27,   11,058, 11, 22,
removed                             4,408             4,429
static drop, VDD and VSS            1.16, 1.05 mV     1.49, 1.13 mV
==================================  ================  ================

``frozen`` passed 6 of 6 and ``goals`` 7 of 7 (at most 12,317 cells added and 150
moved, power at most 79.2 mW). The worst hold path at fast is ``luma_tag[3]`` to
``u_loader.beat_tag[3]`` (+0.068 ns). The size is R15's (40,188 logic cells, 50,757
after synthesis). Mutants 27 of 30 and 19 of 20, lines 100% and branches 99.76%.

The project's checks: the ten SRAMs at their base places (10 of 10); the SRAM joints,
six windows, no marker of either deck; scan shift through 8 chains of 7,115 flops;
four-state simulation (5,165, 5,164 and 5,164 checks); clock targets 7 of 7 (``clk``
skew 0.688 ns at slow on the check's extraction, insertion 1.867 to 2.554 ns); margins
(one-cycle path +0.464, +3.542 and +5.226 ns; hold at the window address pins +0.357,
+0.193 and +0.104 ns). The spare check **failed** on the reach alone: the base's 630
spare cells and 210 ties are unchanged (0 missing or changed), 2,240 of 2,240 spare
pins have router access, and the repair buffer ``wire23157`` at (1882.6, 822.1), near
where the base has ``wire15090``, lies 150.6 um from the nearest full cluster.

Probes
------

The kit's main deck, run in deep mode on the whole of R16's base GDS with the SRAMs'
layout in it (32 minutes on two threads), gave 16 markers, all ``metal1_pin_Offgrid``
inside ``RM_IHPSG13_1P_BLDRV``, a subcell of the kit's vector SRAM; the vector SRAM's
own GDS, alone, gives 8 of them, and the window SRAM's none. The same deck on the
revision's GDS (33 minutes on three threads) gave the same 16 markers and no other. The
maximal deck, in deep mode on the whole base GDS (91 minutes), gave 2 markers, M2.c1
(Metal2 endcap enclosure of Via1) at two vias of ``RM_IHPSG13_2P_ROWDEC6``, a subcell of
the kit's window SRAM, in its mirrored form, at (1448.6, 88.2) and (1448.2, 88.2) in
``u_win_next_1``. The same deck in flat mode on a 40 um window cut round them gave no
marker at those vias, with the block's own shapes or with only the SRAMs'; the window
SRAM alone, as drawn and mirrored, gives none in deep mode. Their cause was not traced,
and nothing of the block's own lies on Metal2 or Via1 there.

Left open
---------

- The spare reach miss above. A fix would place the clusters so that every free site,
  not only every cell present after global placement, lies within the reach; it was not
  made or tried.
- ``make antenna-strict``, ``make fast-ir`` with ``make current-density``, the hand-off
  views and ``make slow-ir`` were not run on R16.
