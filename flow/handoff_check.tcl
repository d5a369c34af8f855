set step $::env(CHECK_STEP)
set out_dir $::env(CHECK_DIR)
suppress_message STA 1010

proc read_libs {} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
}

proc read_lefs {} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
}

proc write_lines {name lines} {
    set channel [open $::out_dir/$name w]
    foreach line $lines {
        puts $channel [join $line \t]
    }
    close $channel
}

proc read_lines {name} {
    if {![file exists $::out_dir/$name]} {
        utl::error FLW 761 "$name is missing: its read-back step did not run"
    }
    set channel [open $::out_dir/$name]
    set lines {}
    while {[gets $channel line] >= 0} {
        lappend lines [split $line \t]
    }
    close $channel
    return $lines
}

# ports of the linked design by name and direction
proc port_lines {} {
    set lines {}
    foreach port [get_ports *] {
        lappend lines [list port [get_full_name $port] [get_property $port direction]]
    }
    return $lines
}

# the compared arcs
# each port is timed from its clock pin with no port delay and no uncertainty, so setup and hold
# are the port's own requirements against the clock edge at the pin, and the clock-to-output is
# the arrival at the port. drivers, loads and derates stay as the session has them.
set arc_inputs {
    clk {sym_* tmcc_ready}
    hclk {haddr* hwdata* hwrite hsel htrans* hsize* hready}
}
set arc_outputs {
    clk {tmcc_valid tmcc_data* tmcc_last tmcc_error ews_flag}
    hclk {hrdata* irq}
}

proc figure {value} {
    if {$value eq ""} {
        return none
    }
    return [format %.4f $value]
}

proc path_slack {args} {
    set path [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $path] == 0} {
        return ""
    }
    return [get_property [lindex $path 0] slack]
}

proc arc_lines {corner} {
    set lines {}
    dict for {clock patterns} $::arc_inputs {
        set ports [get_ports $patterns]
        set_clock_uncertainty 0 [get_clocks $clock]
        set_input_delay 0 -clock [get_clocks $clock] $ports
    }
    dict for {clock patterns} $::arc_outputs {
        set ports [get_ports $patterns]
        set_clock_uncertainty 0 [get_clocks $clock]
        set_output_delay 0 -clock [get_clocks $clock] $ports
    }
    dict for {clock patterns} $::arc_inputs {
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set setup [path_slack -from $port -to [get_clocks $clock] -path_delay max]
            set hold [path_slack -from $port -to [get_clocks $clock] -path_delay min]
            lappend lines [list setup $corner $name [figure [expr {$setup eq "" ? "" : $period - $setup}]]]
            lappend lines [list hold $corner $name [figure [expr {$hold eq "" ? "" : -$hold}]]]
        }
    }
    dict for {clock patterns} $::arc_outputs {
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set late [path_slack -from [get_clocks $clock] -to $port -path_delay max]
            set early [path_slack -from [get_clocks $clock] -to $port -path_delay min]
            lappend lines [list clock_to_output_max $corner $name [figure [expr {$late eq "" ? "" : $period - $late}]]]
            lappend lines [list clock_to_output_min $corner $name [figure $early]]
        }
    }
    return $lines
}

# constraints read with every query that matches nothing listed
proc sdc_lines {mode file} {
    set ::unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command matched_$command
        proc $command {args} [string map [list @ $command] {
            set found [matched_@ {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "@ $args" }
            return $found
        }]
    }
    source $file
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command {}
        rename matched_$command $command
    }
    set lines {}
    foreach query $::unmatched {
        lappend lines [list unmatched $mode $query]
    }
    foreach clock [all_clocks] {
        lappend lines [list clock $mode [get_name $clock] [format %.4f [get_property $clock period]]]
    }
    return $lines
}

# shortest period of the core clock over its register paths, uncertainty included as in the view
proc period_lines {corner} {
    set period [sta::time_sta_ui [sta::find_clk_min_period [get_clocks clk] 0]]
    return [list [list minimum_period $corner clk [figure $period]]]
}

# nets that drive a load but carry no parasitics
proc annotation_lines {corner} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        utl::error FLW 762 "no annotation count in: $text"
    }
    return [list [list unannotated $corner drivers $count]]
}

# instances that the parasitics name and the netlist lacks, with their cells
proc missing_instance_lines {corner spef} {
    set present [dict create]
    foreach cell [get_cells *] {
        dict set present [get_full_name $cell] 1
    }
    set names [dict create]
    set missing [dict create]
    set section ""
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
        set fields [split [string trim $line]]
        set first [lindex $fields 0]
        if {[regexp {^\*[A-Z_]+$} $first] && $first ne "*I"} {
            set section $first
        } elseif {$section eq "*NAME_MAP" && [llength $fields] == 2} {
            dict set names $first [regsub -all {\\(.)} [lindex $fields 1] {\1}]
        } elseif {$first eq "*I"} {
            set instance [string range [lindex $fields 1] 0 [string last : [lindex $fields 1]]-1]
            if {[dict exists $names $instance]} {
                set instance [dict get $names $instance]
            } else {
                set instance [regsub -all {\\(.)} $instance {\1}]
            }
            if {![dict exists $present $instance]} {
                dict set missing $instance [lindex $fields end]
            }
        }
    }
    close $channel
    set lines {}
    dict for {instance master} $missing {
        lappend lines [list missing_instance $corner $instance $master]
    }
    return $lines
}

switch $step {
    database {
        # the reference: the database's DEF with the committed constraints and the corner's
        # parasitics, one corner a session as sign-off times it
        read_lefs
        read_libs
        read_def $::env(CHECK_DEF)
        set ::clock_tree_built 1
        read_sdc $::env(CHECK_SDC)
        read_spef $::env(CHECK_SPEF)
        set corner $::env(CHECK_CORNER)
        write_lines database_$corner.tsv [concat [port_lines] [annotation_lines $corner] [period_lines $corner] \
            [arc_lines $corner]]
    }
    netlist {
        # the netlist, constraint and parasitics views together, as a chip reads them for flat timing
        read_lefs
        read_libs
        read_verilog $::env(CHECK_NETLIST)
        link_design $::env(CHECK_CELL)
        set corner $::env(CHECK_CORNER)
        set constraints [sdc_lines func $::env(CHECK_SDC)]
        read_spef $::env(CHECK_SPEF)
        set missing [missing_instance_lines $corner $::env(CHECK_SPEF)]
        write_lines netlist_$corner.tsv [concat [port_lines] $constraints $missing [annotation_lines $corner] \
            [period_lines $corner] [arc_lines $corner]]
    }
    liberty {
        # the timing view alone, in a wrapper with the committed clocks, drivers and loads
        read_libs
        read_liberty $::env(CHECK_VIEW)
        set cell [get_lib_cells */$::env(CHECK_CELL)]
        if {[llength $cell] != 1} {
            utl::error FLW 763 "[file tail $::env(CHECK_VIEW)] holds no single cell $::env(CHECK_CELL)"
        }
        set ports {}
        set declarations {}
        set connections {}
        set lines {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
            set direction [get_property $port direction]
            set name [get_name $port]
            if {[$port is_bus]} {
                regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb
                lappend declarations "$direction \[$msb:$lsb\] $name;"
                set members [$port member_iterator]
                while {[$members has_next]} {
                    set member [$members next]
                    lappend lines [list port [get_name $member] [get_property $member direction]]
                }
                $members finish
            } else {
                lappend declarations "$direction $name;"
                lappend lines [list port $name $direction]
            }
            lappend ports $name
            lappend connections ".$name\($name\)"
        }
        $iterator finish
        set wrapper $::out_dir/liberty_$::env(CHECK_CORNER).v
        set channel [open $wrapper w]
        puts $channel "module handoff_wrapper ([join $ports {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "$::env(CHECK_CELL) block ([join $connections {, }]);"
        puts $channel "endmodule"
        close $channel
        read_lef $::env(CHECK_TECH_LEF)
        read_lef $::env(CHECK_VIEW_LEF)
        read_verilog $wrapper
        link_design handoff_wrapper

        # the view holds the clock tree, and its setup and hold carry the derates while its delays
        # do not, so the clocks, drivers, loads and derates of the committed constraints are applied
        # here as a chip applies its own. clocks are propagated, because with ideal clocks the timer
        # takes the view's tree delay off the clock pin.
        set channel [open $::env(CHECK_SDC)]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(create_clock|set_driving_cell|set_load|set_timing_derate) } $line]} {
                eval $line
            }
        }
        close $channel
        set_propagated_clock [all_clocks]
        set corner $::env(CHECK_CORNER)

        # the view's own minimum period on its core clock pin
        set channel [open $::env(CHECK_VIEW)]
        set text [read $channel]
        close $channel
        set start [string first {pin("clk")} $text]
        set end [string first "\n    pin(" $text [expr {$start + 1}]]
        set bus [string first "\n    bus(" $text [expr {$start + 1}]]
        if {$bus >= 0 && ($end < 0 || $bus < $end)} {
            set end $bus
        }
        set period ""
        if {$start >= 0} {
            regexp {timing_type\s*:\s*minimum_period\s*;[^\}]*\{\s*values\("([^"]+)"\)} \
                [string range $text $start $end] -> period
        }
        lappend lines [list minimum_period $corner clk [figure $period]]
        write_lines liberty_$corner.tsv [concat $lines [arc_lines $corner]]
    }
    lef {
        # the abstract against the database's own pins
        read_lefs
        read_lef $::env(CHECK_VIEW_LEF)
        read_def $::env(CHECK_DEF)
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster $::env(CHECK_CELL)]
        if {$master eq "NULL"} {
            utl::error FLW 764 "[file tail $::env(CHECK_VIEW_LEF)] holds no macro $::env(CHECK_CELL)"
        }
        set die [$block getDieArea]
        set lines [list [list outline database [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
        lappend lines [list outline lef 0 0 [$master getWidth] [$master getHeight]]

        foreach bterm [$block getBTerms] {
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set kind [expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getSigType] : "SIGNAL"}]
            lappend lines [list pin database [$bterm getName] [$bterm getIoType] $kind [lsort -unique $shapes]]
        }
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set kind [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
            lappend lines [list pin lef [$mterm getName] [$mterm getIoType] $kind [lsort -unique $shapes]]
        }
        foreach box [$master getObstructions] {
            lappend lines [list obstruction lef [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        write_lines lef.tsv $lines
    }
    scan_sdc {
        # the shift mode's constraints on the netlist view
        read_lefs
        read_libs
        read_verilog $::env(CHECK_NETLIST)
        link_design $::env(CHECK_CELL)
        set lines [sdc_lines scan_shift $::env(CHECK_SDC)]
        write_lines scan_shift.tsv $lines
    }
    compare {
        set tolerance $::env(CHECK_TOLERANCE)
        set failures {}
        set corners {slow fast}

        # port lists against the database's
        set reference [dict create]
        set supplies {}
        foreach line [read_lines database_slow.tsv] {
            lassign $line kind name direction
            if {$kind ne "port"} continue
            if {$direction in {power ground}} {
                lappend supplies $name
            } else {
                dict set reference $name $direction
            }
        }
        if {[dict size $reference] == 0} {
            utl::error FLW 765 "the database session found no port"
        }
        set views [dict create]
        foreach source {database netlist liberty} {
            foreach corner $corners {
                set ports [dict create]
                foreach line [read_lines ${source}_$corner.tsv] {
                    lassign $line kind name direction
                    if {$kind eq "port" && $direction ni {power ground}} {
                        dict set ports $name $direction
                    }
                }
                dict set views "$source $corner" $ports
            }
        }
        foreach corner $corners {
            set ports [dict create]
            set channel [open $::env(CHECK_SPEF_[string toupper $corner])]
            set section ""
            while {[gets $channel line] >= 0} {
                if {[string match {\**} $line]} {
                    set section [lindex [split $line] 0]
                    if {$section eq "*D_NET"} break
                } elseif {$section eq "*PORTS" && [llength [split [string trim $line]]] >= 2} {
                    lassign [split [string trim $line]] name direction
                    dict set ports $name [dict get {I input O output B inout} $direction]
                }
            }
            close $channel
            dict set views "spef $corner" $ports
        }
        set lef_pins [dict create]
        set lef_ports [dict create]
        foreach line [read_lines lef.tsv] {
            lassign $line kind source name direction type shapes
            if {$kind ne "pin"} continue
            dict set lef_pins "$source $name" [list $direction $type $shapes]
            if {$source eq "lef" && $type eq "SIGNAL"} {
                dict set lef_ports $name [string tolower $direction]
            }
        }
        dict set views "lef" $lef_ports
        dict for {view ports} $views {
            foreach name [lsort [dict keys $reference]] {
                if {![dict exists $ports $name]} {
                    lappend failures "$view: port $name is missing"
                } elseif {[dict get $ports $name] ne [dict get $reference $name]} {
                    lappend failures "$view: port $name is [dict get $ports $name], not [dict get $reference $name]"
                }
            }
            foreach name [dict keys $ports] {
                if {![dict exists $reference $name]} {
                    lappend failures "$view: port $name is not in the database"
                }
            }
        }

        # abstract: outline, pins exactly as the database's, obstructions, and nothing on the layer
        # that the chip keeps for itself
        set outlines [dict create]
        foreach line [concat [read_lines lef.tsv] [read_lines gds.tsv]] {
            if {[lindex $line 0] eq "outline"} {
                dict set outlines [lindex $line 1] [lrange $line 2 5]
            }
        }
        set outline [dict get $outlines database]
        foreach source {lef gds} {
            if {![dict exists $outlines $source]} {
                lappend failures "$source: no outline"
            } elseif {[dict get $outlines $source] ne $outline} {
                lappend failures "$source: outline is [dict get $outlines $source], not $outline"
            }
        }
        lassign $outline left bottom right top
        set names [lsort [concat [dict keys $reference] $supplies]]
        foreach name $names {
            if {![dict exists $lef_pins "database $name"] || ![dict exists $lef_pins "lef $name"]} {
                lappend failures "lef: pin $name is missing on one side"
                continue
            }
            lassign [dict get $lef_pins "database $name"] direction type shapes
            lassign [dict get $lef_pins "lef $name"] lef_direction lef_type lef_shapes
            if {$lef_direction ne $direction || $lef_type ne $type} {
                lappend failures "lef: pin $name is $lef_direction $lef_type, not $direction $type"
            }
            if {$lef_shapes ne $shapes} {
                lappend failures \
                    "lef: pin $name differs from the database's shapes ([llength $lef_shapes] against [llength $shapes])"
            }
            foreach shape $lef_shapes {
                lassign $shape layer x0 y0 x1 y1
                if {$layer eq $::env(CHECK_FREE_LAYER)} {
                    lappend failures "lef: pin $name has a shape on $layer"
                }
                if {$type eq "SIGNAL" && $x0 != $left && $y0 != $bottom && $x1 != $right && $y1 != $top} {
                    lappend failures "lef: pin $name at $shape is off the outline"
                }
            }
        }
        dict for {key value} $lef_pins {
            lassign $key source name
            if {$source eq "lef" && $name ni $names} {
                lappend failures "lef: pin $name is not in the database"
            }
        }
        set blocked {}
        foreach line [read_lines lef.tsv] {
            if {[lindex $line 0] eq "obstruction"} {
                lappend blocked [lindex $line 2]
            }
        }
        foreach layer $::env(CHECK_OBS_LAYERS) {
            if {$layer ni $blocked} {
                lappend failures "lef: no obstruction on $layer"
            }
        }
        if {$::env(CHECK_FREE_LAYER) in $blocked} {
            lappend failures "lef: obstruction on $::env(CHECK_FREE_LAYER)"
        }

        # layout: one top cell, a label for every pin, nothing on the free layer
        set labels {}
        foreach line [read_lines gds.tsv] {
            switch [lindex $line 0] {
                cells {
                    if {[lindex $line 2] ne $::env(CHECK_CELL)} {
                        lappend failures "gds: top cells [lindex $line 2], not $::env(CHECK_CELL) alone"
                    }
                }
                label { lappend labels [lindex $line 2] }
                free_layer_shapes {
                    if {[lindex $line 2] != 0} {
                        lappend failures "gds: [lindex $line 2] shapes on layer $::env(CHECK_FREE_LAYER_GDS)"
                    }
                }
            }
        }
        if {[lsort $labels] ne $names} {
            set missing {}
            foreach name $names {
                if {$name ni $labels} { lappend missing $name }
            }
            lappend failures "gds: [llength $labels] pin labels for [llength $names] pins, missing: $missing"
        }

        # constraints: every query matches, and the clocks of the committed files
        set modes [list $::env(CHECK_FUNC_SDC) func netlist_slow.tsv $::env(CHECK_SCAN_SDC) scan_shift scan_shift.tsv]
        foreach {file mode source} $modes {
            set channel [open $file]
            set expected [dict create]
            foreach line [split [read $channel] \n] {
                if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
                    dict set expected $clock [format %.4f $period]
                }
            }
            close $channel
            set found [dict create]
            foreach line [read_lines $source] {
                switch [lindex $line 0] {
                    unmatched { lappend failures "$mode constraints: [lindex $line 2] matches nothing" }
                    clock { dict set found [lindex $line 2] [lindex $line 3] }
                }
            }
            if {$found ne $expected} {
                lappend failures "$mode constraints: clocks $found, not $expected"
            }
        }

        # parasitics: every net of the database, scaled from the nominal extraction
        set totals [dict create]
        foreach {name file} [list nominal $::env(CHECK_NOMINAL_SPEF) slow $::env(CHECK_SPEF_SLOW) fast $::env(CHECK_SPEF_FAST)] {
            set channel [open $file]
            set sum 0.0
            set nets 0
            while {[gets $channel line] >= 0} {
                if {[string match {\*D_NET *} $line]} {
                    set sum [expr {$sum + [lindex [split $line] end]}]
                    incr nets
                }
            }
            close $channel
            dict set totals $name [list $nets $sum]
        }
        lassign [dict get $totals nominal] nominal_nets nominal_sum
        foreach {corner scale} [list slow $::env(CHECK_MAX_CAP) fast $::env(CHECK_MIN_CAP)] {
            lassign [dict get $totals $corner] nets sum
            set ratio [expr {$sum / $nominal_sum}]
            if {$nets != $nominal_nets || abs($ratio - $scale) > 1e-4} {
                lappend failures "spef $corner: $nets nets at [format %.5f $ratio] of the nominal, not $nominal_nets at $scale"
            }
        }
        # the netlist leaves out cells without function, such as antenna diodes, which the parasitics
        # still name; any other instance missing from it is a mismatch
        set notes {}
        foreach corner $corners {
            foreach line [read_lines netlist_$corner.tsv] {
                lassign $line kind line_corner instance master
                if {$kind ne "missing_instance"} continue
                if {$master in $::env(CHECK_PHYSICAL_CELLS)} {
                    lappend notes "spef $corner: $instance ($master) is not in the netlist"
                } else {
                    lappend failures "spef $corner: $instance ($master) is not in the netlist"
                }
            }
        }
        foreach corner $corners {
            set counts {}
            foreach source {database netlist} {
                foreach line [read_lines ${source}_$corner.tsv] {
                    if {[lindex $line 0] eq "unannotated"} {
                        lappend counts [lindex $line 3]
                    }
                }
            }
            if {[llength $counts] != 2 || [lindex $counts 0] != [lindex $counts 1]} {
                lappend failures "spef $corner: unannotated drivers $counts in the database and netlist sessions"
            }
        }

        # arcs of the views against the database's timing
        set rows {}
        set worst [dict create]
        foreach corner $corners {
            set figures [dict create]
            foreach source {database netlist liberty} {
                foreach line [read_lines ${source}_$corner.tsv] {
                    lassign $line kind figure_corner port value
                    if {$kind in {minimum_period setup hold clock_to_output_max clock_to_output_min}} {
                        dict set figures "$kind $port" $source $value
                    }
                }
            }
            if {[dict size $figures] == 0} {
                lappend failures "timing $corner: no arc was timed"
            }
            dict for {key values} $figures {
                lassign $key kind port
                set row [list $kind $corner $port]
                foreach source {database netlist liberty} {
                    if {[dict exists $values $source]} {
                        lappend row [dict get $values $source]
                    } else {
                        lappend row missing
                    }
                }
                lassign [lrange $row 3 5] database netlist liberty
                foreach source {netlist liberty} value [list $netlist $liberty] {
                    if {$value eq "missing" || $database eq "missing"} {
                        lappend failures "$source $corner: $kind of $port missing"
                    } elseif {($value eq "none") != ($database eq "none")} {
                        lappend failures "$source $corner: $kind of $port is $value, the database's $database"
                    } elseif {$value ne "none"} {
                        set difference [expr {$value - $database}]
                        if {abs($difference) > $tolerance} {
                            lappend failures "$source $corner: $kind of $port is $value, the database's $database"
                        }
                        set group "$source $corner $kind"
                        if {![dict exists $worst $group] || abs($difference) > abs([dict get $worst $group])} {
                            dict set worst $group $difference
                        }
                    }
                }
                lappend rows $row
            }
        }

        set channel [open $::out_dir/handoff_check.rpt w]
        puts $channel [format "%-20s %-5s %-14s %9s %9s %9s" figure corner port database netlist liberty]
        foreach row [lsort -index 2 [lsort -index 1 -decreasing [lsort -index 0 $rows]]] {
            puts $channel [format "%-20s %-5s %-14s %9s %9s %9s" {*}$row]
        }
        puts $channel ""
        puts $channel "largest difference from the database, tolerance $tolerance ns"
        foreach group [lsort [dict keys $worst]] {
            puts $channel [format "%-8s %-5s %-20s %+.4f" {*}$group [dict get $worst $group]]
        }
        puts $channel ""
        foreach note $notes {
            puts $channel "NOTE $note"
        }
        foreach failure $failures {
            puts $channel "MISMATCH $failure"
        }
        puts $channel [expr {[llength $failures] == 0 ? "HANDOFF PASS" : "HANDOFF FAIL"}]
        close $channel
        foreach failure [lrange $failures 0 19] {
            puts "MISMATCH $failure"
        }
        if {[llength $failures] > 0} {
            utl::error FLW 766 "[llength $failures] mismatches between the hand-off views and the database,\
                see $::out_dir/handoff_check.rpt"
        }
        puts "HANDOFF PASS"
    }
    default {
        utl::error FLW 760 "no hand-off check step $step"
    }
}
