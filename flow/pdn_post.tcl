set block [ord::get_db_block]

# every supply pin on its net
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected] > 0} {
    utl::error FLW 931 "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}

# each supply net in one piece, with block pins
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
