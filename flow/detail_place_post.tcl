# spare clusters, placed from the flops' legal places, then legalised among the logic
source [file join [file dirname $::env(POST_DETAIL_PLACE_TCL)] spares.tcl]
detailed_placement

# spare cells stay where they were legalised
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {spare_*} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
utl::info FLW 966 "$spares spare cells fixed in place"

# legal placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    utl::error FLW 971 "$violations placement violations"
}

# timing at the slow corner, wires estimated from placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -from [get_cells *u_macro] -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_worst_slack -min >> $report

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
