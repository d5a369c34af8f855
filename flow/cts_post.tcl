# a product's own step on the built tree, ahead of the SRAM clock schedule
if {[info exists ::env(CLOCK_TREE_STEP)] && $::env(CLOCK_TREE_STEP) ne ""} {
    source $::env(CLOCK_TREE_STEP)
}

# the SRAM clock pins move up the built tree, ahead of their read registers
source [file join [file dirname $::env(POST_CTS_TCL)] sram_clock.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] async_inputs.tcl]

# port budgets count from the built tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(POST_CTS_TCL)] .. constraints func.sdc]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

source [file join [file dirname $::env(POST_CTS_TCL)] stage_report.tcl]
estimate_parasitics -placement
report_stage 4_cts
write_def $::env(RESULTS_DIR)/4_cts.def
