R3, R3b, R3c: one-hot read select, calibrated estimates and one repair round
==============================================================================

R2 left one setup endpoint at -0.079 ns, in the output buffer's read from the beat
counter, and electrical misses at SRAM pins and on the ``aclk`` root. R3 went through the
whole flow again with four changes: the one-hot read select in the RTL (commit 721d7ab),
estimates calibrated against R2's extraction, the split of clock nets over fanout 8, and
the outline fixed at the freeze's core (commits bd1790e to cc4d278). R3b and R3c repaired
R3's routed database with two versions of the repair stage.

R3 was built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build
folder, in two hours: synthesis to the tree in 13 minutes, global and detailed routing
in 39, two repair rounds in 30, the final database and GDS in 3, and the whole sign-off
run with the project's checks in 36.

Estimates against extraction
----------------------------

We fitted each layer's capacitance per micron to R2's extraction over the 10,365 nets
with at least 200 um of global-route guides. Metal5 came out at 0.165 fF/um, where the
platform's value is 0.086, and Metal2 to Metal4 at or below the platform's values. Nets
over 1 mm, which use Metal5 most, had extracted 1.3 times their global-route
capacitance. The estimates now take the fitted Metal5 value and the 1.12 and 0.88
capacitance spread that sign-off applies at the slow and fast corners
(``set_estimate_rc`` in ``flow/stage.tcl``).

==============================  ======================  ======================
setup at slow (ns)              R2                      R3
==============================  ======================  ======================
placement                       -0.008                  -0.052
global route, repaired          +0.197                  +0.052
routed, extracted               -1.336, 200 endpoints   -0.317, 7 endpoints
==============================  ======================  ======================

On R3's routed database the placement estimate at the slow corner came within 0.89 of
the extraction's nominal capacitance in every size class (median over 23,195 nets).

Clock and outline
-----------------

The ``aclk`` root now drives two buffers, each with eight of the former level-4 buffers
(``[INFO FLW-0034] Split clock nets over the fanout limit of 8 with 2 buffers.``), and
``aclk`` skew at slow fell from 0.059 to 0.018 ns. The first R3 start sized the core from
the new netlist (2497.92 x 1247.40 um), so the floorplan now sets the freeze's core, and
the floorplan check failed that start's die (``FAIL: die 2520.00 x 1270.08 um``).
Utilisation of the new netlist in the fixed core is 51.82%.

Repair rounds
-------------

R3's two rounds each claimed to fix the read path and each lost it again:

=======================  ===================  ================
step                     setup, slow (ns)     hold, fast (ns)
=======================  ===================  ================
routed, extracted        -0.317, 7 ends       -0.080, 2 ends
round 1, as repaired     +0.088               +0.001
round 1, extracted       -0.304, 2 ends       +0.003
round 2, as repaired     +0.109               +0.003
final, extracted         -0.066, 2 ends       -0.001, 1 end
=======================  ===================  ================

The path runs from ``u_verify.read_select[25]`` through an AOI221, a NAND4, a NOR3 and an
OAI21 placed 300 um apart, each of minimum size and driving its long wire with edges of
up to 1.9 ns. Round 1 changed none of those cells. It swapped two inputs of the NAND4,
after which both swapped nets were timed on placement estimates, not on their extracted
wires, and the 0.4 ns that the round reported was gone once the database was extracted
again. Each round also routes every wire into the SRAMs' pins again, which moved hold at
the window SRAMs' read-address pins by up to 0.1 ns.

R3b repaired without pin swaps, with 0.3 ns of setup margin and 0.1 ns of hold margin on
every net. Its first round met setup once extracted (+0.062 ns), left hold at -0.040 ns
on ``u_win_next_3`` ``B_ADDR[7]`` and 0.67 ns of slew at ``u_fetch.u_vec_odd`` ``A_MEN``,
and its second round stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

on the read-address net of ``u_win_next_3``, which the first round had rerouted.

R3c (commit 9a5ef01, 21 minutes) makes one round with a flow-only slew limit of 1.5 ns on every net,
so that the NOR2 whose 2.0 ns edge fed ``A_MEN`` through an inverter is buffered too, and
with 0.25 ns of hold uncertainty at the SRAMs' clock pins during hold repair:

=======================  ===================  ================  ===========================
step                     setup, slow (ns)     hold, fast (ns)   change
=======================  ===================  ================  ===========================
routed, extracted        -0.317, 7 ends       -0.080, 2 ends
round 1, as repaired     +0.301               +0.100            613 cells, 2,485 nets
final, extracted         +0.299               +0.019
=======================  ===================  ================  ===========================

R3c is R3's routed database, which ``make`` rebuilds unchanged at commit 9a5ef01 because
no input of the stages up to routing changed, and the repair and final stages of that
commit, run with ``make final``. ``make signoff`` then rebuilt nothing and ran sign-off
and the checks.

Sign-off
--------

R3 ended ``SIGNOFF FAIL`` with 27 checks passed::

    fail hold/func/fast_1p32V_m40C: -0.001323 ns (at least 0), u_win_next_1.plain_addr_q[3]$_SDFF_PP0_/Q to u_win_next_1.u_sram.u_macro/B_ADDR[3]; 1 of 14395 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.066319 ns (at least 0), u_verify.read_select[25]$_DFFE_PN0P_/Q to u_verify.stage_data[25]$_DFFE_PP_/D; 2 of 14399 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fetch.u_vec_odd.u_macro/A_MEN 0.6854 ns (at most 0.5952)

Capacitance and fanout passed, LVS (11 of 11) and DRC passed, and IR drop was 0.131%.

R3c's first sign-off run (by ``make signoff``) found every check met, and failed
``slack`` and ``electrical`` only because R2's rows in ``signoff/pending`` no longer
covered a miss::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row tillite_mvr:slack:setup/func/slow_1p08V_125C: remove the row

With the rows removed, the whole run (``signoff run signoff/tillite_mvr.toml --record``)
ended::

    PASS  lvs          11 of 11 items passed, 712 s
    PASS  drc          3 of 3 items passed, 2325 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tillite_mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ====================  ====================
figure                                      R3                    R3c
==========================================  ====================  ====================
setup, ``func``, slow / typical / fast      -0.066 / +2.096 /     +0.275 / +2.090 /
                                            +3.086 ns             +3.087 ns
hold, ``func``, slow / typical / fast       +0.191 / +0.078 /     +0.294 / +0.116 /
                                            -0.001 ns             +0.019 ns
setup, ``shift``, slow                      +2.294 ns             +2.257 ns
hold, ``shift``, fast                       -0.001 ns             +0.019 ns
slew, capacitance, fanout                   1 slew pin over       met
one-cycle path after routing (flow report)  +1.952 ns             +1.709 ns
static IR drop, worst rail                  0.131%                0.125% (VSS)
power on the workload                       103.0 mW              103.2 mW
cells placed, area after routing            54,699, 915,096 um2   55,183, 922,889 um2
wire length, vias                           3.93 m, 427,446       3.94 m, 430,279
==========================================  ====================  ====================

The one-cycle path had +2.367 ns in R2. In R3c its worst path carries a hold buffer,
``hold29206`` (``sg13g2_dlygate4sd3_1``, 0.71 ns) before ``u_win_next_1`` ``B_ADDR[7]``,
since hold repair may now buffer those nets. The one-cycle margin held during the repair
kept the path above the 1.5 ns that the revision needs.

The project's checks passed on R3c: the floorplan and scan targets (56 items, the die
item new), the scan shift through all eight chains (6,966 flops), the four-state
simulation of the RTL, the synthesised netlist and the final netlist, and the clock
check::

    pass: clk at slow: 6905 sinks (18 SRAM clock pins), insertion 2.225 to 2.494 ns, mean 2.392 ns, skew 0.269 ns, at most 0.851 ns
    pass: aclk at slow: 79 sinks (0 SRAM clock pins), insertion 0.420 to 0.438 ns, mean 0.429 ns, skew 0.018 ns, at most 1.702 ns
    pass: 384 clock leaves within 50 um of the level select (1427 x 367 um) have room for 271 more loads, at least 4

Every mode and corner has a total negative slack of 0 for setup and for hold, global
route had no overflow, and the router and the antenna check left 0 violations. The worst
paths of R3c's sign-off run are the east port's ``pvec_ready`` into the enable of
``u_verify.read_select[16]`` (setup, +0.275 ns at slow) and
``u_win_next_2.corner_addr_q[12]`` into that SRAM's address (hold, +0.019 ns at fast).
The output buffer's read, at -0.317 ns in R3's routed extraction, is no longer among them.

Outside sign-off, the kit's antenna deck was run with diodes counted only at their own
gate, as the kit's notes suggest for nets into SRAMs. On R2's GDS it marked five gate
areas at a ratio of 200.09 against 200; on R3c's it marked none.

Not done here: ``make signoff`` was not run again from an empty folder at commit
9a5ef01, and density was not checked by ``drc``.

Next is the tie-break revision, as a script on R3c's routed database.
