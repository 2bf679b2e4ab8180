R9: the gated base with R8's faults fixed
==========================================

R9 was ``make final THREADS=8`` at commit 14bd8a2 in a build folder of its own, from
23:13 to 00:45, then ``make -k signoff-checks SIGNOFF_FLAGS=--record`` on the base beside
``make eco-final`` for the revision, while the machine also ran CI in another clone. It
was meant as the record run before release 1.1's release run, and it is not one: the base
misses setup at the slow corner after its final extraction, and its gates were not placed
beside their flops.

The layout
----------

Both of R8's faults at the tree stage are gone. The vector SRAMs are clocked from free
leaves (``u_fetch.u_vec_even.u_macro clocked beside clkbuf_leaf_3_clk, which clocks 13 of
its capture registers``), and the staging and east port registers have a gate for each
half. The balancing after the tree delayed 10 and then 5 gates (15 buffers).

==========================================  ==================  ==================
figure                                      release 1.0 (R7)    R9 base
==========================================  ==================  ==================
synthesis, cells without the SRAMs          56,816              43,371
placed cell area, utilisation               761,435 um2, 51.8%  691,181 um2, 49.6%
final cell area, utilisation                922,889 um2, 57.0%  893,149 um2, 56.0%
clock gates                                 2                   181
hold buffers at the tree stage              617                 1,412
setup WNS at slow after the tree            +0.004              -0.164
global-route overflow                       0                   0
setup WNS at slow after repair (estimate)   n/a                 +0.414
setup WNS at slow, final extraction         +0.275 (sign-off)   -1.416 (flow)
hold WNS at fast, final extraction          +0.019 (sign-off)   +0.074 (flow)
clock insertion at slow, final              2.225 to 2.494 ns   2.800 to 4.796 ns
worst gate enable, setup at slow, final     n/a                 +1.404 ns
one-cycle path at slow, final               +1.709 (select)     +1.621 (lane sums)
==========================================  ==================  ==================

The setup miss is two endpoints of the staging register. The worst::

    u_verify.read_select[28]$_DFFE_PN0P_/CLK   3.416
    ...
    _53562_/Y (sg13g2_nand4_1)   0.199 pF   slew 3.521   delay 2.819   11.317
    ...
    u_verify.east_half[0].stage_half[24]$_DFF_P_/D                     12.343
    slack (VIOLATED)                                                   -1.416

The read multiplexer's last gate, a ``nand4_1``, drives 0.2 pF of wire to the northern
staging half, because the staging registers now sit at the east pins with their gates
while the output buffer's entries stay in the east third. The repair step sized that net
on its placement estimate and the reroute made it long; the repair step read +0.414 ns
before the reroute.

The routed base is in ``r9-routed.png``, drawn from the final GDS as the earlier
pictures are. The gates were not placed beside their flops. ``tests/targets/gate_places.tcl`` on the
final database::

    181 gates; distance to the middle of their flops: median 48.3 um, largest 423.2 um
    (u_verify.entry\[91\].u_buffer_gate.u_cell, 14 flops)

and eight of the output buffer's entry gates and the northern east-port gate are 367 to
423 um from the middle of their flops. Global placement places a gate by its enable
logic and its few flops alike, and the tree then hangs the flops off a gate far away. The
clock insertion up to 4.8 ns and the spread of 2.0 ns at the final extraction come from
those long gated branches. The fix that follows from it is a placement step that moves
each gate to the middle of its flops before the tree is built, and a second repair round
or a stronger driver rule on the output buffer's read tree; neither was run.

Sign-off of the base
--------------------

The base's sign-off run (``--record``, eight cores) passed ``equiv``, ``gatesim`` (every
run on the synthesised and the final netlist, from three random starts and all ones),
``rtl``, ``crossings``, ``routing``, ``antenna``, ``macros``, ``grid``, ``placement``, the
port budgets (``sdc``, ``constrained``, ``exceptions``), ``corners``, ``parasitics``,
``bench``, ``coverage``, ``mutants``, ``lvs`` (11 of 11), ``ir`` (worst drop VDD 1.21 mV,
0.10%, and VSS 1.27 mV, 0.11%, at the chip's feed points) and ``power``, and failed three
checks::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -1.4163 ns (at least 0), u_verify.read_select[28]$_DFFE_PN0P_/Q
            to u_verify.east_half[0].stage_half[24]$_DFF_P_/D; 2 of 14548 endpoints miss, by 1.501 ns in all
    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 22 pins over; worst wire22561/A 3.524 ns (at most 2.507)
            fail slew/func/typ_1p20V_25C: 17 pins over; worst u_win_prev_3.u_sram.u_macro/A_ADDR[1] 1.268 ns (at most 0.476)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout18205/X 315.3 fF (at most 300)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 655.83 ps (at most 150), u_verify.entry[71].word[13]$_DFF_P_/CLK;
            36 of 6951 pins over

The clock slew is at the output buffer's entries whose gates lie far from them, and the
signal slews are the read multiplexer's net above and the window SRAMs' write inputs,
whose nets the repair step rerouted and did not extract again.

Power
-----

Sign-off's power check on the base's workload, at the typical corner, split with
``tests/power/power_by_unit.py`` (its totals are the check's groups):

=====================  ===========  ===========  ========
group (mW)             1.0 (G0)     R9 base      change
=====================  ===========  ===========  ========
clock network          38.30        22.79        -40.5%
sequential cells       32.46        17.16        -47.1%
combinational cells     9.86         9.68         -1.8%
SRAMs                  22.61        22.62          0.0%
total                  103.24       72.25        -30.0%
=====================  ===========  ===========  ========

By unit the output buffer's ``u_verify`` falls from 19.61 to 5.94 mW and the lane array
from 29.38 to 15.66 mW; ``u_fetch`` falls from 14.39 to 12.24 mW. 5,275 of the 6,951
registers (75.9%) are behind one of the 181 gates, against 2,758 of 6,966 in 1.0. The
base's goal of at most 87.7 mW is met on this layout with 15.4 mW to spare, but this
layout is not signed off, and the revision's power was not measured.

The revision
------------

The tie-break ECO on R9's base (``make eco-final THREADS=6``) put in the patch
(``endpoints 183, cone cells 12684, without buffers 9740``, 94 new registers, all on
``clk``) and stopped in its repair step::

    [INFO FLW-0050] Repair: 1147 cells new, resized or moved; 13553 nets to reroute.
    [ERROR GRT-0116] Global routing finished with congestion.
    [ERROR FLW-0051] Global route of the repair left overflow: GRT-0116

This time 80 GCells were over by one track, all within x = 900 to 1,200 um and
y = 700 to 900 um, around the level select where the ECO's 9,834 cells go, with a capacity
of 0 to 3 tracks left in many of them: more than the ten that commit 9893aa0 leaves to the
detailed router. In release 1.0 the same ECO fitted beside the level select. Why it
does not fit on the gated base was not traced; the ECO's placement step holds every base
cell where it is, so the new cells can only pack into the space that the base leaves
there. Spreading them, for example by padding them in the ECO's
legalisation or by freeing room around the level select in the base's placement, is the
next step; it was not tried.

The verdict and the project's checks
-------------------------------------

The sign-off run ended::

    SIGNOFF FAIL tillite_mvr (not signed off): 26 passed; failed: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

with ``drc`` (3 of 3) and ``goals`` (5 of 5, the power goal among them) passing. Of the
project's checks, the floorplan and scan targets passed (56 of 56), the scan shift
simulation passed (``SCAN SHIFT PASS: 8 chains, 6951 flops``), the four-state simulation
passed on the RTL, the synthesised netlist and the layout (5,165, 5,164 and 5,164 checks;
R8's layout had failed it), and the margins passed at every corner (one-cycle path 1.621
ns at slow from the lane array's stored sums, at least 1.5; hold at the window address
pins +0.532 ns at slow). The clock targets failed on skew::

    FAIL: clk at slow: 6890 sinks (18 SRAM clock pins), insertion 2.491 to 4.571 ns, mean 3.148 ns,
    skew 2.080 ns, at most 0.851 ns
    FAIL: clk at fast: 6890 sinks (18 SRAM clock pins), insertion 1.174 to 2.321 ns, mean 1.445 ns,
    skew 1.148 ns, at most 0.851 ns

The figures were not recorded in ``runs/signoff.csv``, because this layout is not the one
to release. The slow-corner power was not run.
