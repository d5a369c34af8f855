include = "signoff/tmcc_top.common.toml"

# the layout of the flow's variant, the synthesis that equivalence takes and the hand-off views
[vars]
variant = "base"
synth = "build/synth"
handoff = "build/handoff"

# the operation run's BCH decoding after the peak, full-length slots still arriving at the bench's
# pace (37.8 Mbaud at 10.000 ns)
[power]
workload = "test=operation,seed=8"
from_ns = "bch_start_ns"
to_ns = "bch_end_ns"

# no higher than release 1.1's window (run 10); judged by flow/power_goal.py, since a run of the
# power check alone judges no goal
[[goal]]
figure = "power_mw"
max = 30.8
