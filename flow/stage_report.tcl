# slack at both corners, cell area and utilisation of a stage, printed and kept with its reports
proc report_stage {stage} {
    set file $::env(REPORTS_DIR)/${stage}_timing.rpt
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-12s %-5s setup wns %7.3f ns  tns %9.3f ns  hold wns %7.3f ns  tns %9.3f ns" \
            $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }

    # cells without fillers, and macros, over the core
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    lappend lines [format "%-12s cells %.0f um2, macros %.0f um2, utilisation %.1f %%" \
        $stage $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]

    set channel [open $file w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} >> $file
}
