set flow_dir [file dirname [file dirname $::env(POST_FLOORPLAN_TCL)]]
source [file join $flow_dir macro_ties.tcl]
source [file join $flow_dir compact pins.tcl]
source [file join $flow_dir scan_swap.tcl]
