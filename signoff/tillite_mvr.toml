include = ["signoff/tillite_mvr.limits.toml", "signoff/feed_points.toml", "signoff/tillite_mvr.common.toml"]
design = "design.json"

# 55,000 cells and ten SRAMs: every tool gets three times its usual time
patience = 3

# Power on the workload at the typical corner, at most 1% above release 1.1's 77.33 mW
# (run R12), with the spare cells in
[[goal]]
figure = "power_mw"
max = 78.1

[files]
synth = "build/tillite_mvr/synth/results/ihp-sg13g2/tillite_mvr/base/1_2_yosys.v"
odb = "build/tillite_mvr/6_final.odb"
gds = "build/tillite_mvr/6_final.gds"

# The testbench again with checks bound inside the candidate fetch and the register file,
# which the ports alone cannot see (the vector port's refusal rule and the register
# priorities, see the verification plan)
[[extra_bench]]
top = "tillite_mvr_tb"
files = ["tb/vector_port_check.sv", "tb/register_priority_check.sv", "tb/tillite_mvr_bind.sv", "tb/tillite_mvr_tb.sv"]
plusargs = ["+test=workload", "+test=widths", "+test=vectors", "+test=stalls +seed=3", "+test=enable_row", "+test=core_reset +where=strip", "+test=core_reset +where=row", "+test=core_reset +where=frame", "+test=core_reset +where=parity", "+test=control_reset +aclk_phase_ns=5.3", "+test=axi_sweep", "+test=registers +aclk_phase_ns=2.9"]
