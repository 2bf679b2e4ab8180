# The tie-break revision's power and static drop at the slow corner (make slow-ir)
include = ["signoff/tillite_mvr_eco.toml"]

[power]
corner = "slow_1p08V_125C"
