B1: bench and mutants on the RTL
================================

``signoff run signoff/tillite_mvr.toml --only lock,design,bench,mutants`` on commit
2750147::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 133 s
    figures: bench_block_cycles=110 bench_latency_cycles=67

All eleven runs pass in 2.6 s of simulation. The workload measures 110 cycles between
blocks over whole frames with a full-rate source, and 67 cycles of latency with the
source paced at the block rate and the sink always ready, against the limits of 128 and
150. Both equal the model's figures for the built pipeline.

The mutant check caught 28 of 30 general mutants and 18 of 20 in control logic. An
earlier draw on commit b0940e8 caught 27 and 17. The bench then gained luma tag errors
checked through ``STATUS.ORDER`` (survivor 13) and a check that no AXI4-Lite transfer is
taken at the second to seventh ``aclk`` edge after a core reset (survivor 90). Four
survivors remain, and the test plan gives for each why no port-level test in zero-delay
simulation can see it:

::

    survivor 20 (all): rtl/mvr_candidate_fetch.sv:830: u_fetch.stage2_read is never reset
    survivor 21 (all): rtl/mvr_lane_array.sv:232: ... stuck at 1 ... u_lanes.masked
    survivor 93 (control): rtl/mvr_lane_array.sv:327: ... candidate_store[4].sub_row[3].sub_column[1].kept.total
    survivor 102 (control): rtl/mvr_verify_pack.sv:188: u_verify.ready_beats[9] stuck at 0 ...

Coverage, gate-level simulation and every layout check were not run.
