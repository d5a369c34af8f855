include = "signoff/tmcc_top.common.toml"

# the layout of the flow's variant, the synthesis that equivalence takes and the hand-off views
[vars]
variant = "base"
synth = "build/synth"
handoff = "build/handoff"

# the operation run's standby: locked, one full-length slot at the bench's pace (37.8 Mbaud at
# 10.000 ns, above the 34 Mbaud of operation), decoder and BCH idle
[power]
workload = "test=operation,seed=8"
from_ns = "standby_start_ns"
to_ns = "standby_end_ns"

# standby target at the typical corner; judged by flow/power_goal.py, since a run of the power
# check alone judges no goal
[[goal]]
figure = "power_mw"
max = 8.0
