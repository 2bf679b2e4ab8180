R11: the record run of release 1.1
===================================

R11 built the base with ``make final THREADS=8`` from R10's placement (the place stage is
unchanged since commit a2b4db3), with the tree stage of commit a0738c3, from 03:47 to
04:47, and ran ``make signoff-checks SIGNOFF_FLAGS=--record`` on it. Every base stage
input equals the committed files, so a fresh build repeats the base, and its figures are
in ``runs/signoff.csv``. The revision was then built on that base three times and did not
pass (see below).

The tree
--------

R10's tree builder took the 1,185 gates for macros with an insertion delay and balanced a
tree of gates against a tree of flops with 698 delay buffers. R11 builds one tree with
``-no_insertion_delay``, so that each gate is a leaf beside its flops, drives the flops
of each small gate through an ``sg13g2_buf_4`` (859 buffers), and delays each vector
SRAM's clock by three ``sg13g2_buf_2`` until it is within 0.1 ns of its capture
registers, which sit behind a gate.

=========================================  ===================  ===================
figure                                     R10                  R11
=========================================  ===================  ===================
delay buffers of the tree builder          698                  0
``clk`` insertion at slow, sign-off        2.046 to 3.087 ns    1.851 to 2.506 ns
``clk`` skew at slow / fast                1.041 / 0.416 ns     0.655 / 0.276 ns
clock slew at typical, worst               278 ps (1,139 over)  79 ps (0 over)
vector SRAM clock against its captures     -0.46 ns             -0.07 ns (tree stage)
setup WNS at slow / typical / fast         +0.418 ns at slow    +0.359 / +2.058 / +2.914
hold WNS at slow / typical / fast          +0.065 ns            +0.253 / +0.161 / +0.067
power on the workload, typical             93.08 mW             77.33 mW
worst gate enable, setup slow / hold fast  n/a                  +1.048 / +0.107 ns
=========================================  ===================  ===================

A trial beside it moved each of the 181 gates to the middle of its flops without copies
and kept the tree builder's insertion delays. At global route it read setup +0.209 ns,
a ``clk`` spread of 0.484 ns at slow and 122 delay buffers, and it was stopped there to
free the machine for R11, so its power and final skew are not known.

Release 1.0's tree had an insertion of 2.225 to 2.494 ns and a skew of 0.269 ns at slow.
R11's insertion is shorter, and its skew is larger by the gate and buffer that a gated
flop's edge passes after the leaf: the gated flops are the late end of the spread and the
free flops the early end.

Power
-----

=====================  ===========  ===========  ========
group (mW)             1.0 (G0)     R11 base     change
=====================  ===========  ===========  ========
clock network          38.30        28.46        -25.7%
sequential cells       32.46        17.16        -47.1%
combinational cells     9.86         9.09         -7.8%
SRAMs                  22.61        22.62          0.0%
total                  103.24       77.33        -25.1%
=====================  ===========  ===========  ========

The clock network is 11.40 mW of leaf buffers (472), 12.46 mW of inner buffers (863),
2.56 mW of gates and their copies (1,185), 0.53 mW of the gates' ``sg13g2_buf_4`` (859)
and 0.29 mW at the SRAM clocks. R9's 181 gates with their own trees read 72.25 mW, but
their branches reached 4.8 ns of insertion and missed the slew limits. R10's 93.08 mW
less its 14.47 mW of delay buffers is 78.6 mW, close to R11's figure. By unit, the lane array reads
19.47 mW, the fetch unit 10.96 mW and the output buffer's ``u_verify`` 8.55 mW.

The base's verdict
------------------

::

    SIGNOFF PASS tillite_mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the static drop at the chip's feed points at VDD 1.33 mV (0.11%) and VSS 1.16 mV
(0.10%), 0 router violations, 0 antenna nets, ``drc`` 3 of 3, ``lvs`` 11 of 11, mutants 27
of 30 and 18 of 20, coverage 100% of lines and 99.7% of branches. 47,108 cells
(883,422 um2) fill 55.72% of the core with the SRAMs. The project's checks passed: floorplan
and scan targets 56 of 56, the scan shift through eight chains of 6,951 flops, the
four-state simulation of the RTL, netlist and layout (5,165, 5,164 and 5,164 checks), the
clock targets (free-clock leaves with room for the revision's flops) and the margins::

    pass: slow: one-cycle path setup slack 1.515 ns, at least 1.5,
    u_select.first_parent_sum[0]$_DFF_P_/Q to u_win_prev_0.u_sram.u_macro/B_ADDR[1]

The one-cycle path keeps 15 ps over its bound of 1.5 ns.

At the slow corner (``signoff run signoff/tillite_mvr_slow_ir.toml --only power,ir``, as
``make slow-ir`` runs it) the base draws 63.74 mW against release 1.0's 84.25 mW, and
its drop at the chip's feed points is VDD 1.20 mV (0.11%) and VSS 1.05 mV (0.10%).

The revision
------------

The revision was built on R11's base three times, each with ``make eco-final THREADS=8``
and then sign-off with ``--record``, stopped once its result was clear. The netlist step
closed 673 pin-dense tiles to the new cells (commit 4e104d9), put in 9,834 cells and 94
flops, swept 4,401 base cells and shared the new flops out over the seven ``clk`` chains
(990 and six of 996 flops, against 982 and 983 before). Its repair step's global route had
no overflow, and the mend step, with the two fixes of commits 3ebf6a2 and 89a2af3 (later
diode rounds legalise only their own diodes, flops keep their masters), left 0 router
violations and 0 antenna nets. In each attempt ``slack`` (39 of 39), ``frozen`` (6 of 6),
``clocks``, ``routing``, ``parasitics``, ``equiv``, ``gatesim``, ``bench`` and
``coverage`` passed, and ``electrical`` failed on the window SRAMs' write pins:

==========================================  =================================================
mend step                                   ``electrical`` at the slow corner
==========================================  =================================================
commit c4ef3ae (setup margin 0.45 ns)       1 pin over, u_win_next_2 A_DIN[18] 0.6232 ns
commit 3d19f90 (A-port nets held)           1 pin over, u_win_next_2 A_DIN[21] 0.6112 ns
repeaters every 300 um on A-port nets       9 pins over, u_win_next_3 A_ADDR[1] 0.705 ns
(not committed)
==========================================  =================================================

The limit is 0.5952 ns. Both nets of the first two attempts have the same driver (an
``sg13g2_buf_8`` about 700 um from the south bank) and the same loads as in the base,
where sign-off's extraction reads them at 0.426 and 0.278 ns. The revision therefore
routes them again, and longer, although their pins do not change. Which step does so was
not traced; the candidates are the repair step's whole global route and the mend's first
route, which takes every net whose wire a new session's router refuses. Holding the nets through the mend's
setup repair changed nothing, so commit b36956c takes the hold out again, and the third
attempt's repeaters (241 nets, 341 buffers) made it worse. The next step is to keep the
base's wiring of the nets that the revision does not change, or to check the rerouted
nets' slew at the SRAM pins and repair them on the mend's extraction. The revision's
figures were not recorded. The third attempt's power check read 78.70 mW on the
revision's workload (goal at most 88.7 mW); that layout is not the committed one, and the
revision's drop, DRC and LVS on this base were not read.

The release run
---------------

A release run (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
f94737c with an empty build folder) was started at 05:48 and stopped in the base's
routing at 06:14, once the revision's miss above showed that it could not pass. Release
1.1 has not been made.
