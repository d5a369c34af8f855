source [file join [file dirname $::env(POST_FLOORPLAN_TCL)] macro_ties.tcl]
source [file join [file dirname $::env(POST_FLOORPLAN_TCL)] pins.tcl]
source [file join [file dirname $::env(POST_FLOORPLAN_TCL)] scan_swap.tcl]
