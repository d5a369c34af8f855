source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] stage_report.tcl]
estimate_parasitics -global_routing
report_stage 5_1_grt
