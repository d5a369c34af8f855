write_def $::env(RESULTS_DIR)/5_route.def

# slack on extracted wires
source [file join [file dirname $::env(POST_FILLCELL_TCL)] stage_report.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
report_stage 5_route
