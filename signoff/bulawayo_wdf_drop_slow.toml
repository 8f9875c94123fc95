# Bulawayo-WDF drop revision at the slow corner for power and static IR
# drop, which the specification holds at both the typical and the slow corner
include = ["signoff/bulawayo_wdf_drop.toml"]
name = "bulawayo_wdf_drop"

[power]
corner = "slow_1p08V_125C"
