include = ["signoff/tillite_mvr.limits.toml", "signoff/feed_points.toml", "signoff/tillite_mvr.common.toml"]

# The revision's sources are the base's with eco/tie_break.patch applied (make eco-source).
design = "build/tillite_mvr_eco/src/design.json"

# 65,000 cells and ten SRAMs: every tool gets three times its usual time
patience = 3

[files]
synth = "build/tillite_mvr_eco/synth/results/ihp-sg13g2/tillite_mvr/base/1_2_yosys.v"
odb = "build/tillite_mvr_eco/6_final.odb"
gds = "build/tillite_mvr_eco/6_final.gds"

# The ECO leaves the base's ports, pins, outline and clock tree as they are. Its new flops
# are sinks on existing clock leaves.
[frozen]
start = "build/tillite_mvr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regfile.tie_margin*", "u_select.block_margin*", "u_select.pair_distance*", "u_select.sub_block_nearer*"]
reason = "the tie-break's margin register, its copy for the block, the registered distances between the block vectors and the sub-blocks' registered nearer-neighbour bits are new flops on existing leaves of clk"

[[goal]]
figure = "cells_moved"
max = 150

# The patch copies the cones of the 183 changed endpoints without ABC's buffers, 9,833
# logic cells (build/tillite_mvr_eco/logs/patch.log: "endpoints 183, cone cells 21490,
# without buffers 9833"), and adds 94 flops. Ties, repair buffers, hold delay cells and
# diodes added 1,195 more in runs V13, R6 and R7 (11,122 in all). The goal is the patch's
# 9,927 cells plus twice those 1,195 for repair, which an ECO whose logic doubled would exceed.
[[goal]]
figure = "cells_added"
max = 12317

# Power on the sustained workload at the typical corner, at most 1% above release 1.1's
# 78.43 mW (run R12)
[[goal]]
figure = "power_mw"
max = 79.2

# Power on the sustained workload at margin 6 inside the tie-break run
[power]
workload = "test=tie_break"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# The testbench with the checks bound inside the candidate fetch and the register file,
# as for the base
[[extra_bench]]
top = "tillite_mvr_tb"
files = ["build/tillite_mvr_eco/src/tb/vector_port_check.sv", "build/tillite_mvr_eco/src/tb/register_priority_check.sv",
         "build/tillite_mvr_eco/src/tb/tillite_mvr_bind.sv", "build/tillite_mvr_eco/src/tb/tillite_mvr_tb.sv"]
plusargs = ["+test=workload", "+test=widths", "+test=vectors", "+test=stalls +seed=3", "+test=core_reset +where=strip", "+test=core_reset +where=row", "+test=core_reset +where=frame", "+test=core_reset +where=parity", "+test=control_reset +aclk_phase_ns=5.3", "+test=axi_sweep", "+test=registers +aclk_phase_ns=2.9", "+test=tie_break"]
