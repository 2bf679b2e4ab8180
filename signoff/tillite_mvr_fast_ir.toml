# The base's power and static drop at the fast corner, where the block draws the most
# power, for the grid's current density check. Run with --only power,ir (make fast-ir).
include = ["signoff/tillite_mvr.toml"]

[power]
corner = "fast_1p32V_m40C"
