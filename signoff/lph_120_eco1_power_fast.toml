# Power of release 2.1 at the fast corner, on the same workload window as the whole run. Only the power
# check is run from here (make grade-eco-power-fast).
include = "signoff/lph_120_eco1.toml"
name = "lph_120_eco1_power_fast"

[power]
corner = "fast_1p32V_m40C"
