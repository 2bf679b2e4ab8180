P4, B2 and C1: the CI run of commit b522bf7
===========================================

``bash .ci/run`` on a fresh clone of commit b522bf7, with an empty environment but the
tool paths, took 15 minutes and passed::

    PASS  bench        15 of 15 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 127 s
    utilisation 51.98%: cells 766339 um2 and macros 860752 um2 over a core of 3130152 um2
    clk setup WNS -0.016 ns, TNS -0.030 ns
    aclk setup WNS 6.195 ns, TNS 0.000 ns
    PASS  sdc          23 of 23 items passed, 43 s
    55 passed, 0 failed

The bench gave ``bench_block_cycles`` 110 and ``bench_latency_cycles`` 68. The mutant
draw caught 28 of 30 general and 17 of 20 control mutants; the survivors are listed with
their reasons in the verification plan. A separate coverage run on the same RTL (C1) gave
100% of lines and 99.8% of branches; the one branch not taken is the scan-mode bypass of
the reset synchroniser, which no functional run selects. Coverage has been part of
``make ci`` since.

Compared with P3 the flow now holds the one-cycle margin during repair at placement and
gates each ``scan_out`` with ``scan_mode``. The setup figures are unchanged to the
picosecond, and the one-cycle path went from +1.204 to +2.206 ns:

==============================  =========  =========
path                            P3 (ns)    P4 (ns)
==============================  =========  =========
worst ``clk`` endpoint           -0.016     -0.016
one-cycle path                   +1.204     +2.206
median and address path          +0.257     +0.257
window SRAM read                 +1.589     +1.589
vector SRAM read                 +0.705     +0.705
==============================  =========  =========
