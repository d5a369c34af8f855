include = "signoff/tmcc_top.common.toml"

# release 3.0, the compact product: release 2.0's RTL, function and 100 MHz grade in a slot of
# 2,500 x 2,500 um, on an outline of its own with its own macro arrangement and pin plan
[vars]
variant = "compact"
synth = "build/synth"
handoff = "build/handoff_compact"

# the slot's area, 2,500 x 2,500 um; the locked limits hold the aspect ratio of 1.0 to 1.3
[[goal]]
figure = "die_area_um2"
max = 6250000.0

[[goal]]
figure = "period_ns"
max = 10.0

# the operation run's peak at the bench's pace of 17 symbols in 45 cycles (37.8 Mbaud at 10.000 ns)
[power]
workload = "test=operation,seed=8"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# release 2.0's power and timing goals
[[goal]]
figure = "power_mw"
max = 83.8

[[goal]]
figure = "hold_slack_ns"
min = 0.088

[[goal]]
figure = "setup_slack_ns"
min = 0.10
