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
