include = "signoff/tmcc_top.common.toml"

# the operation run's peak: LDPC decoding while full-length slots arrive at 34 Mbaud, so that ir
# judges the drop at the highest power of operation
[power]
workload = "test=operation,seed=8"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# no higher than release 1.1's peak (run 10)
[[goal]]
figure = "power_mw"
max = 83.8

# release 1.3 takes back the timing margins of release 1.1: hold at the fast corner no less than
# release 1.1's (run 10), and setup at the slow corner no less than 0.6 ns
[[goal]]
figure = "hold_slack_ns"
min = 0.088

[[goal]]
figure = "setup_slack_ns"
min = 0.6
