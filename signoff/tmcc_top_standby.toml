include = "signoff/tmcc_top.common.toml"

# the operation run's standby: locked, one full-length slot at 34 Mbaud, decoder and BCH idle
[power]
workload = "test=operation,seed=8"
from_ns = "standby_start_ns"
to_ns = "standby_end_ns"

# standby target at the typical corner; judged by flow/power_goal.py, since a run of the power
# check alone judges no goal
[[goal]]
figure = "power_mw"
max = 8.0
