include = "signoff/tmcc_top.common.toml"

# the operation run's BCH decoding after the peak, full-length slots still arriving
[power]
workload = "test=operation,seed=8"
from_ns = "bch_start_ns"
to_ns = "bch_end_ns"
