# Power of the 120 MHz grade at the fast corner, on the same workload window as the whole run. Only the
# power check is run from here (make grade-power-fast).
include = "signoff/lph_120.toml"
name = "lph_120_power_fast"

[power]
corner = "fast_1p32V_m40C"
