include = "signoff/tmcc_top.limits.toml"
design = "design.json"
patience = 3

# the layout of the product's flow variant and the synthesis that equivalence takes, from [vars]
# of each product's configuration
[files]
synth = "$synth/tmcc_top.v"
def = "build/flow/results/ihp-sg13g2/tmcc_top/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tmcc_top/$variant/6_final.gds"

# the kit's extra rules are left out as at a release, since on a 2.87 x 2.82 mm die they run on
# one core for over an hour
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# scan ports carry functional data only through the chains' last flops; they take the stream's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# the block's share of the requirement's 3% static drop, fed at its pins; the chip keeps 2% for its
# pads, ring and grid up to the block's edge
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# gate opening and closing: lock loss, lost frame starts, commits, core resets and idle periods,
# and a fabric reset in the cycle of a commit's load; and locks at both ends of the hypothesis bank.
# The bench's run cut_reset is left out: its core reset lands on the edge of the readout cut, which
# the two simulators order differently, and it fails on the design in the port comparison.
[[extra_bench]]
top = "tmcc_gating_tb"
files = ["tb/tmcc_port_checks.sv", "tests/gating/tmcc_gating_tb.sv"]
plusargs = ["+test=lost_frame_start +seed=1", "+test=core_reset +seed=2", "+test=early_crossing +seed=9", "+test=fabric_reset_load +seed=3", "+test=bank_ends +seed=10"]

# the AHB-Lite slave never stretches a transfer and never answers with an error
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "hreadyout is always high and hresp always OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "burst type and protection are not used by the register file, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a zero-wait slave treats NONSEQ and SEQ alike and IDLE and BUSY alike, so only htrans[1] is read"

# crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_config.acknowledge", "u_regfile.u_config.load_request", "u_regfile.u_reset_crossing.core_down", "u_regfile.u_reset_crossing.core_started", "u_regfile.u_reset_crossing.fabric_down", "u_regfile.u_reset_crossing.fabric_started", "u_regfile.u_status.abort_toggle", "u_regfile.u_status.snapshot_acknowledge", "u_regfile.u_status.snapshot_request"]
reason = "toggles and levels of the load and status handshakes and of the reset handshake, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_config.hold_*"]
reason = "the holding set has no reset and changes only while no load request is outstanding, at a commit or, after a fabric reset, once fabric_up shows that the core end has seen the reset; the shadows load behind a clock gate enabled from the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_status.snapshot_*"]
reason = "the snapshot is held while the status request is outstanding, and the fabric copies it behind clock gates enabled from the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_status.result*"]
reason = "not held by the handshake: the results are loaded at every codeword_done, at least 69,564 clk cycles apart, and the fabric copies them behind a clock gate enabled from the synchronised request when it takes the snapshot that carries codeword_done, within a few hclk cycles of its launch, which holds because hclk must run while the core is out of reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_regfile.u_reset_crossing.u_fabric_reset_sync.stage1"]
reason = "the fabric reset reaches the core side through its own two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "rst_n is sampled by the two-flop core reset synchroniser"

# bad inputs to the project's own checks
[[fault]]
name = "floorplan_macro_moved"
build = "tclsh tests/faults/move_macro.tcl build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def u_ldpc.u_post1.u_macro -20 0"
command = "make VARIANT=$variant -o build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def floorplan-check NUM_CORES=1"
says = "FAIL north_row"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def"]

[[fault]]
name = "floorplan_macro_turned"
build = "tclsh tests/faults/move_macro.tcl build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def u_ldpc.u_check2.u_macro 0 0 turn"
command = "make VARIANT=$variant -o build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def floorplan-check NUM_CORES=1"
says = "FAIL macro_C2"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def"]

[[fault]]
name = "floorplan_pin_edge"
build = "tclsh tests/faults/move_pin.tcl build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def ews_flag west"
command = "make VARIANT=$variant -o build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def floorplan-check NUM_CORES=1"
says = "FAIL pin_sides"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def"]

[[fault]]
name = "constraints_unmatched"
patch = "tests/faults/sdc_unmatched_port.patch"
command = "make VARIANT=$variant -f tests/faults/faults.mk constraints-check NUM_CORES=1"
says = "names what is not in the design: get_ports rst_ni"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def"]

[[fault]]
name = "constraints_untimed_output"
patch = "tests/faults/sdc_flag_unbudgeted.patch"
command = "make VARIANT=$variant -f tests/faults/faults.mk constraints-check NUM_CORES=1"
says = "untimed, such as ews_flag"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def"]

[[fault]]
name = "clock_pin_off_tree"
build = "tclsh tests/faults/move_clock_pin.tcl build/flow/results/ihp-sg13g2/tmcc_top/$variant/6_final.def 'u_output.tmcc_valid*' clk"
command = "make VARIANT=$variant -o build/flow/results/ihp-sg13g2/tmcc_top/$variant/6_final.def -W flow/clock_report.tcl build/flow/reports/ihp-sg13g2/tmcc_top/$variant/6_final_clock.rpt NUM_CORES=1"
says = "FAIL clk"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/6_final.def"]

[[fault]]
name = "scan_input_tied"
build = "make VARIANT=$variant -f tests/faults/faults.mk scan-input-tied NUM_CORES=1"
command = "make VARIANT=$variant scan-check CHECK_THREADS=1"
says = "stops at net"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/6_final.odb"]

[[fault]]
name = "scan_enable_tied"
build = "make VARIANT=$variant -f tests/faults/faults.mk scan-enable-tied NUM_CORES=1"
command = "make VARIANT=$variant scan-check CHECK_THREADS=1"
says = "SCAN FAIL"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/6_final.odb"]

[[fault]]
name = "spare_cell_removed"
build = "make VARIANT=$variant -f tests/faults/faults.mk spare-cell-removed NUM_CORES=1"
command = "make VARIANT=$variant spare-table NUM_CORES=1"
says = "SPARES FAIL"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/6_final.odb"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/lef/move_pin.py $handoff/tmcc_top.lef $handoff/tmcc_top.lef ews_flag 0.001 0"
command = "make VARIANT=$variant lef-compare"
says = "signal ports: FAIL"
needs = ["$handoff/tmcc_top.lef"]

[[fault]]
name = "xcheck_flag_unreset"
patch = "tests/faults/ews_flag_unreset.patch"
command = "make VARIANT=$variant xcheck CHECK_THREADS=1"
says = "XCHECK FAIL"

[[fault]]
name = "constraints_setup_false_path"
patch = "tests/faults/sdc_flag_false_path.patch"
command = "make VARIANT=$variant -f tests/faults/faults.mk constraints-check NUM_CORES=1"
says = "false paths without -hold"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/3_place.def"]

[[fault]]
name = "clock_pin_open"
build = "tclsh tests/faults/move_clock_pin.tcl build/flow/results/ihp-sg13g2/tmcc_top/$variant/4_cts.def 'u_output.tmcc_valid*'"
command = "make VARIANT=$variant -o build/flow/results/ihp-sg13g2/tmcc_top/$variant/4_cts.def -W flow/clock_report.tcl build/flow/reports/ihp-sg13g2/tmcc_top/$variant/4_cts_clock.rpt NUM_CORES=1"
says = "FAIL clock pins"
needs = ["build/flow/results/ihp-sg13g2/tmcc_top/$variant/4_cts.def"]

[[fault]]
name = "xcheck_enable_unreset"
patch = "tests/faults/irq_enable_unreset.patch"
command = "make VARIANT=$variant xcheck CHECK_THREADS=1"
says = "hrdata of a read at 0x010"
