G0: where release 1.0's power goes, and which registers to gate
================================================================

Release 1.0 (commit 45ca654, run R7) draws 103.2 mW in the base and 104.4 mW in the
tie-break revision, at the typical corner on each revision's sign-off workload. Release
1.1 must take at least 15% off both, so at most 87.7 and 88.7 mW. This record splits 1.0's
power by group and by unit and sizes the register groups that hold their value but take
the clock in every cycle.

How the figures were made
-------------------------

Both revisions were rebuilt from commit 5ed58bb, whose sources and scripts are those of
45ca654 (``make final`` and ``make eco-final``, 8 and 4 threads). Sign-off's power check
ran alone on each final database (``signoff run signoff/tillite_mvr.toml --only power``
and the same for ``tillite_mvr_eco.toml`` and the two slow-corner configurations), which
simulates the workload on the final netlist and reads the extracted parasitics. It
printed 103.24 mW for the base and 104.42 mW for the revision, R7's figures to the
hundredth. ``tests/power/power_by_unit.py`` sorts the check's
``power/instances.tsv`` into sign-off's four groups and into units (a cell without a unit
in its name goes to the unit of the registers it drives); its group totals equal the
check's own figures. ``tests/power/write_activity.sh`` runs the testbench's workload
(160,912 core cycles) with a counter bound to each group's write condition.

Power by group
--------------

=====================  ========  ========  ============  ============
group (mW)             base,     base,     revision,     revision,
                       typical   slow      typical       slow
=====================  ========  ========  ============  ============
clock network          38.30     30.40     38.83         30.86
sequential cells       32.46     26.53     33.08         27.02
combinational cells     9.86      8.31      9.92          8.38
SRAMs                  22.61     19.01     22.59         18.99
total                  103.24    84.25     104.42        85.25
=====================  ========  ========  ============  ============

The typical corner is sign-off's (1.2 V, 25 C), the slow one that of the statement of work
(1.08 V, 125 C, ``signoff/tillite_mvr_slow_ir.toml`` and its revision's twin). The
revision's workload is its sustained workload at margin 6. Both totals equal R7's.

The clock network and the flops are 70.8 mW, 69% of the base, and 71.9 mW of the
revision. The SRAMs' 22.6 mW follow
the reads of the schedule and cannot be gated from the logic, and the combinational cells
are under a tenth.

Power by unit, base (mW)
------------------------

==================  =====  ==========  =============  =====  =====
unit                clock  sequential  combinational  SRAMs  total
==================  =====  ==========  =============  =====  =====
``u_lanes``         13.44  11.75       4.19           0      29.38
``u_verify``        10.46   8.41       0.74           0      19.61
``u_fetch``          7.15   6.39       0.71           0.14   14.39
window banks (8)     2.03   2.94       1.02           22.48  28.45
``u_loader``         1.39   1.48       0.64           0       3.52
``u_select``         1.15   0.83       0.18           0       2.16
control port         0.74   0.63       0.00           0       1.37
rest of the top      1.95   0.04       2.37           0       4.36
==================  =====  ==========  =============  =====  =====

The revision differs from the base mostly in ``u_select`` (3.59 mW against 2.16), whose
94 new flops and rule logic it holds. ``u_fetch``'s clock share reads 0.6 mW less,
because leaf buffers that now also clock the revision's new flops count with the unit
that most of their registers belong to. The control port
is ``u_axil``, ``u_cdc`` and ``u_regfile``. The top's clock share is the
root of the tree and the tree builder's dummy loads, and its combinational share is
mostly the port buffers.

Register groups
---------------

A flop that holds draws about 4.0 uW in the sequential group (the output buffer's 1,792
flops average 3.97 uW), nearly all of it at its clock pin. The clock network adds about
5 uW for each flop it clocks (``u_verify``'s 10.46 mW over its 2,073 flops, ``u_fetch``'s
7.15 mW over 1,176). A flop clocked in every cycle therefore costs about 9 uW, and a gate
saves that in each cycle in which it is closed, less about 3 uW for the gate's own clock
pin and load. The estimate below is 9 uW per flop times the share of clock edges removed;
for the lane array's groups the edges today are those of its coarse gate, open in 96.65% of
the cycles.

==========================================  =====  ========  =======  ===========
group (enable)                              flops  written   edges    estimated
                                                   (cycles)  removed  saving (mW)
==========================================  =====  ========  =======  ===========
``u_verify`` output buffer, per entry       1,792  0.45%     99.6%    16.1
``u_lanes`` differences of B, per step        800  0.90%     99.1%     6.9
``u_lanes`` candidate stores, per code        784  0.89%     99.1%     6.8
``u_fetch`` block context                     228  0.89%     99.1%     2.0
``u_lanes`` running sums                      208  35.8%     63.0%     1.1
``u_fetch`` and loader once-a-block groups    121  0.9%      99.1%     1.1
``u_verify`` staging and east registers       114  14.3%     85.7%     0.9
``u_lanes`` windows of B (rows, 3x3, rows     357  57.3%     40.7%     1.3
picked)
``u_select`` winners and first parent sum     114  0.9%      99.1%     1.0
``u_fetch`` next-block vectors                 52  0.89%     99.1%     0.5
``u_verify`` check, compare and store         112  57.3%     42.7%     0.4
``u_cdc`` read data                            32  0.00%     100%      0.3
``u_fetch`` input data                         16  45.3%     54.7%     0.1
==========================================  =====  ========  =======  ===========

Not gated: the lane array's differences, increments and stage controls (322 flops,
written in 93.1% of the cycles, 3.7% of their edges removable), the window banks' read
capture (256 flops, plain registers loaded in every cycle, 91.3% of them after a read)
and the address pipeline of ``u_fetch`` (no enable). Groups under eight flops stay on the
free clock: a gate there saves under 0.07 mW and adds an enable path and a tree sink.

What the target needs
---------------------

15% is 15.5 mW in the base and 15.7 mW in the revision. The three largest groups alone
(output buffer, differences of B, candidate stores) are estimated at 29.8 mW, and all the
groups above at about 38 mW, less about 0.5 mW for 177 gates. Even if the clock network's
share per flop were half the estimate, the gated groups would reach the target, so every
group above is gated in the order of the table, and the figures of the gated design are
taken from its own sign-off run.
