# The tie-break revision's power and static drop at the fast corner (make fast-ir)
include = ["signoff/tillite_mvr_eco.toml"]

[power]
corner = "fast_1p32V_m40C"
