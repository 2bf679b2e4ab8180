R5: the base from an empty build folder at commit c9d5c75
=========================================================

R5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit c9d5c75, in a fresh
clone with an empty build folder and an empty ``HOME``, started at 18:38. Commit 9f724e0
had moved two blocks of the repair stage into shared procs, so the base's stages from
the tree on had to be run again; R5 is that run.

The base side ended with ``SIGNOFF PASS tillite_mvr: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, and every project check passed: floorplan and scan
targets (56 passed, 0 failed), scan shift (``SCAN SHIFT PASS: 8 chains, 6966 flops``),
four-state simulation of the RTL, the netlist and the layout (``FOUR-STATE PASS``, 5,165,
5,164 and 5,164 checks), the clock targets (8 passed) and the margins (3 passed at each
corner).

R5's ``6_route.odb`` has R4's checksum (dc65ce2c...), and so has its ``6_final.odb``
(ab56fd9e...); its final picture is byte for byte R4's. The GDS files differ in their
checksums. Every sign-off figure equals R4's::

    figures: bench_block_cycles=110 bench_latency_cycles=68 synth_cells=56816
    die_area_um2=3.215e+06 core_area_um2=3.1302e+06 cell_area_um2=9.2289e+05
    wire_length_um=3.9444e+06 power_mw=103.24 period_ns=8.51 setup_slack_ns=0.27536
    hold_slack_ns=0.019195 timed_endpoints=29759 exceptions=10 excepted_endpoints=1118
    max_delays_ns=8.5

and ``--record`` left ``runs/signoff.csv`` unchanged. The margins check read a one-cycle
slack of +1.709, +4.411 and +5.827 ns at slow, typical and fast, and hold at the window
address pins of +0.294, +0.116 and +0.019 ns, as in R4.

The final database was written 1 hour 57 minutes after the start (routing took 45 minutes
of it); the sign-off run took 75 minutes on six cores beside the revision's build, the
DRC decks 4,482 s of that, and the project's checks 7 more.

The revision's side of the same command ran the ECO netlist and repair steps of commit
c9d5c75 (V10 in the revision's record); its mend step was stopped on purpose once run V7
had shown that the commit's mend step leaves setup failed, so the command exited with
status 2. The revision then went on in the same build folder at a later commit.
