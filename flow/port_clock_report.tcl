foreach lef $::env(PORTS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
read_def $::env(PORTS_DEF)

set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORTS_SPEF)
set corner $::env(PORTS_CORNER)

# every driven net with a load must have its extracted wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_outputs 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {Found *} $name]} continue
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
        utl::error FLW 996 "unread line of the annotation report: $line"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        utl::error FLW 997 "$name drives a load but has no parasitics in [file tail $::env(PORTS_SPEF)]"
    }
    incr open_outputs
}

# arrival at a clock pin, midway between the early and late reading so that the derates cancel
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        utl::error FLW 991 "[get_full_name $pin] has no clock arrival"
    }
    expr {($early + $late) / 2.0}
}

# clock pins of every register, by instance
set clock_pin_of [dict create]
set tree [dict create clk {} hclk {}]
foreach clock {clk hclk} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set clock_pin_of [$inst getName] [list $clock $pin]
        dict lappend tree $clock [arrival $pin]
    }
    if {[llength [dict get $tree $clock]] == 0} {
        utl::error FLW 992 "no register is clocked by $clock"
    }
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]
}

# registers that take a port's data, or give it, through any logic between
proc port_registers {direction names} {
    global clock_pin_of
    set block [ord::get_db_block]
    set found [dict create]
    set seen [dict create]
    set nets {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 995 "no port $name"
        }
        if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {($direction eq "in") == [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $clock_pin_of [$inst getName]]} {
                dict set found [$inst getName] [dict get $clock_pin_of [$inst getName]]
                continue
            }
            foreach next [$inst getITerms] {
                if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] ne "SIGNAL"} continue
                if {($direction eq "in") == [$next isOutputSignal]} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $found
}

set groups {
    symbols     in   clk   {sym_valid sym_i* sym_q*}
    stream_in   in   clk   {tmcc_ready}
    stream_out  out  clk   {tmcc_valid tmcc_data* tmcc_last tmcc_error ews_flag}
    ahb_in      in   hclk  {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
    ahb_out     out  hclk  {hreadyout hresp hrdata* irq}
}

set report [open $::env(PORTS_REPORT) w]
proc emit {line} {
    puts $line
    puts $::report $line
}
emit "corner $corner, [file tail $::env(PORTS_DEF)] with [file tail $::env(PORTS_SPEF)], [file tail $::env(PORTS_SDC)]"
emit "arrival at the rising clock pin, mean of early and late, ns from the clock port"
emit "$open_outputs unloaded outputs without parasitics, every other driver annotated"

# whole trees
foreach clock {clk hclk} {
    lassign [summary [dict get $tree $clock]] count least mean most
    dict set tree_mean $clock $mean
    emit [format "%-10s %-4s %5d registers  min %.3f  mean %.3f  max %.3f" tree $clock $count $least $mean $most]
}

# port registers
foreach {name direction clock patterns} $groups {
    set registers [port_registers $direction [lmap port [get_ports $patterns] { get_name $port }]]
    if {[dict size $registers] == 0} {
        utl::error FLW 993 "no register behind the $name ports"
    }
    set arrivals {}
    dict for {cell entry} $registers {
        lassign $entry register_clock pin
        if {$register_clock ne $clock} {
            utl::error FLW 994 "$cell behind the $name ports runs on $register_clock, not $clock"
        }
        lappend arrivals [arrival $pin]
    }
    lassign [summary $arrivals] count least mean most
    set offset [expr {max(abs($least - [dict get $tree_mean $clock]), abs($most - [dict get $tree_mean $clock]))}]
    emit [format "%-10s %-4s %5d registers  min %.3f  mean %.3f  max %.3f  farthest from the tree mean %.3f" \
        $name $clock $count $least $mean $most $offset]
}
close $report
