# timing of the routed design on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_spef $::env(RESULTS_DIR)/6_1_fill.spef

source [file join [file dirname $::env(POST_DENSITY_FILL_TCL)] clock_balance.tcl]

set ::eco_needed 0
foreach corner {slow fast} {
    if {[worst_slack -max -corner $corner] < $::env(ECO_SETUP_SLACK) || [worst_slack -min -corner $corner] < $::env(ECO_HOLD_SLACK)} {
        set ::eco_needed 1
    }
}

# repair of the last misses
# the fillers make room for new cells, the touched nets are routed again from their old wires and
# the gaps are filled once more
if {$::eco_needed} {
    utl::info FLW 751 "setup or hold missed on extracted wires, repairing the routed design"
    # the SRAM data pins need 0.37 to 0.40 ns of hold at the fast corner and lose 0.10 ns or more from
    # estimated to extracted wires, so their capture pins get a larger hold uncertainty for the repair
    set macro_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macro_clock_pins [get_pins [$inst getName]/A_CLK] }
    }
    set_clock_uncertainty -hold [expr {0.05 + $::env(ECO_MACRO_HOLD_MARGIN)}] $macro_clock_pins

    remove_fillers
    global_route -start_incremental
    repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    unset_clock_uncertainty -hold $macro_clock_pins
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::env(ECO_ROUTE_ARGS)
    if {[check_antennas] > 0} {
        repair_antennas
        detailed_route {*}$::env(ECO_ROUTE_ARGS)
        if {[check_antennas] > 0} {
            utl::error FLW 753 "antenna violations left after the repair"
        }
    }
    filler_placement $::env(ECO_FILL_CELLS)
    global_connect

    set violations [check_placement -verbose]
    if {$violations ne "" && $violations != 0} {
        utl::error FLW 752 "$violations placement violations after the repair"
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_1_fill.spef
    read_spef $::env(RESULTS_DIR)/6_1_fill.spef
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

source [file join [file dirname $::env(POST_DENSITY_FILL_TCL)] stage_report.tcl]
report_stage 6_1_eco
