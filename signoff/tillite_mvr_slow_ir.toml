# The base's power and static drop at the slow corner, where the statement of work sets
# its targets; the sign-off run judges them at the typical corner, the command's default.
# Run with --only power,ir (make slow-ir).
include = ["signoff/tillite_mvr.toml"]

[power]
corner = "slow_1p08V_125C"
