include = "signoff/tmcc_top.common.toml"

# the layout of the flow's variant, the synthesis that equivalence takes and the hand-off views
[vars]
variant = "base"
synth = "build/synth"
handoff = "build/handoff"

# release 2.0 is the 100 MHz grade of the block: clk at 10.000 ns, implemented from rtl/ on
# release 1.4's outline, pins and function

# the first clock's period, which the functional constraints set
[[goal]]
figure = "period_ns"
max = 10.0

# the operation run's peak: LDPC decoding while full-length slots arrive, so that ir judges the
# drop at the highest power of operation. The bench paces 17 symbols in 45 cycles, which at
# 10.000 ns is 37.8 Mbaud, above the 34 Mbaud of operation.
[power]
workload = "test=operation,seed=8"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# no higher than release 1.1's peak (run 10)
[[goal]]
figure = "power_mw"
max = 83.8

# hold at the fast corner no less than release 1.1's (run 10), and setup at the slow corner no less
# than 0.10 ns, kept for later metal-only changes
[[goal]]
figure = "hold_slack_ns"
min = 0.088

[[goal]]
figure = "setup_slack_ns"
min = 0.10
