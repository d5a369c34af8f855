# nets of violations that the router left are routed once more without their old wires. the knots
# seen were tie nets in front of an SRAM's pins, so a knotted tie net first hands its pin to the
# nearest tie cell of the same value at that macro, as the floorplan's tie sharing does.
set knotted {}
set windows {}
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} { lappend knotted $name }
        }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend windows [list $x0 $y0 $x1 $y1]
    }
}
close $channel

# signal nets with wires within 3 um of a violation go with them, to give the router room
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach window $windows {
    lassign [lmap value $window { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set reach [expr {3 * $dbu}]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set box [[$net getWire] getBBox]
        if {$box eq "NULL" || $box eq ""} continue
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
        lappend knotted [$net getName]
    }
}
set knotted [lsort -unique $knotted]

proc knot_tie {net} {
    set driver ""
    set macros {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros [$iterm getInst]
        } else {
            return ""
        }
    }
    if {$driver eq "" || ![string match {sg13g2_tie*} [[$driver getMaster] getName]] || [llength [lsort -unique $macros]] != 1} {
        return ""
    }
    return [list $driver [lindex $macros 0]]
}

if {[llength $knotted] > 0} {
    utl::info FLW 767 "routing again the [llength $knotted] nets of the router's last violations: $knotted"
    set block [ord::get_db_block]
    global_route -start_incremental
    set reroute {}
    foreach name $knotted {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 768 "no net $name in the routed design"
        }
        set tie [knot_tie $net]
        if {$tie ne ""} {
            lassign $tie driver macro
            set origin [$driver getBBox]
            set keeper ""
            set best ""
            foreach other [$block getNets] {
                if {$other eq $net || [lsearch $knotted [$other getName]] >= 0} continue
                set other_tie [knot_tie $other]
                if {$other_tie eq "" || [lindex $other_tie 1] ne $macro} continue
                set other_driver [lindex $other_tie 0]
                if {[[$other_driver getMaster] getName] ne [[$driver getMaster] getName]} continue
                if {[llength [$other getITerms]] > 8} continue
                set box [$other_driver getBBox]
                set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
                if {$best eq "" || $distance < $best} {
                    set keeper $other
                    set best $distance
                }
            }
            if {$keeper ne ""} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $keeper
                    }
                }
                utl::info FLW 770 "[$net getName] joins tie net [$keeper getName] at [$macro getName]"
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                lappend reroute $keeper
                continue
            }
        }
        lappend reroute $net
    }
    foreach net [lsort -unique $reroute] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    filler_placement $::env(FILL_CELLS)
    global_route -end_incremental
    detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/5_route_drc_again.rpt
    set left 0
    set channel [open $::env(REPORTS_DIR)/5_route_drc_again.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match {violation type:*} $line]} { incr left }
    }
    close $channel
    if {$left > 0} {
        utl::error FLW 769 "$left violations left after routing the nets again"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}

write_def $::env(RESULTS_DIR)/5_route.def

# slack on extracted wires
source [file join [file dirname $::env(POST_FILLCELL_TCL)] stage_report.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
report_stage 5_route
