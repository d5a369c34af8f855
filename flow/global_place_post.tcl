source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] read_registers.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] scan_stitch.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] test_ports.tcl]
