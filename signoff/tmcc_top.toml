include = "signoff/tmcc_top.common.toml"

# release 1.4 is a metal-only change of release 1.3's routed database (flow/eco_slot_restart.tcl):
# spares wired up on Metal1 to Metal5, every base layer, pin and clock tree cell as it was, and the
# wires and vias above Metal5 unchanged
[frozen]
start = "build/flow/results/ihp-sg13g2/tmcc_top/base/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the slot index restart of release 1.4, built from spare cluster spare_c11 of release 1.3's layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
