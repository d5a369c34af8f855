# scan chains by location: 8 chains on clk and 1 on hclk
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set band [expr {round(60.0 * $dbu)}]

proc is_scan_flop {inst} {
    string match {sg13g2_sdf*} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set port [input_port_of $net]
        if {$port ne ""} { return [$port getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# what drives a net, seen through buffers: port, tie, flop or logic
proc source_kind {net} {
    while {$net ne "NULL"} {
        if {[input_port_of $net] ne ""} { return [list port ""] }
        set driver [net_driver $net]
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_tie*} $master]} { return [list tie ""] }
        if {[is_scan_flop $inst]} { return [list flop $inst] }
        # a flop that resets to 1 is stored inverted, so look through inverters as through buffers
        if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} { return [list logic ""] }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

# flops by clock
set flops_of [dict create clk {} hclk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops_of $clock]} {
        utl::error FLW 951 "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops_of $clock $inst
    dict set domain_of [$inst getName] $clock
}

# synchroniser stages stay together
# a first stage takes D from a port, a tie or a flop of the other clock; where its Q feeds
# exactly one D, that flop follows it in the chain, so no chain ends on a first stage
set follower [dict create]
set leader [dict create]
set first_stage [dict create]
foreach clock {clk hclk} {
    foreach inst [dict get $flops_of $clock] {
        lassign [source_kind [[$inst findITerm D] getNet]] kind from
        if {$kind eq "flop" && [dict get $domain_of [$from getName]] eq $clock} continue
        if {$kind ni {port tie flop}} continue
        dict set first_stage [$inst getName] 1
        set loads {}
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]} { lappend loads [$load getInst] }
        }
        if {[llength $loads] == 1 && [dict get $domain_of [[lindex $loads 0] getName]] eq $clock
                && ![dict exists $leader [[lindex $loads 0] getName]]} {
            dict set follower [$inst getName] [lindex $loads 0]
            dict set leader [[lindex $loads 0] getName] $inst
        }
    }
}

# units of one flop, or a first stage with its follower, at the first flop's place
proc units_of {flops} {
    upvar 1 follower follower leader leader
    set units {}
    foreach inst $flops {
        if {[dict exists $leader [$inst getName]]} continue
        set unit [list $inst]
        while {[dict exists $follower [[lindex $unit end] getName]]} {
            lappend unit [dict get $follower [[lindex $unit end] getName]]
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# up one half in bands of rising y, down the other, so that a chain starts and ends low
proc serpentine {units band} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set order {}
    foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {up down} {
        set rows [dict create]
        foreach unit $part { dict lappend rows [expr {[lindex $unit 1] / $band}] $unit }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            lappend order {*}$row
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}

# core chains over eighths of the core flops, counted from west to east
set core_units [lsort -integer -index 0 [units_of [dict get $flops_of clk]]]
set total [flop_count $core_units]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set target [expr {round(double($total) * ($chain + 1) / $core_chains)}]
    set end $start
    set count [flop_count [lrange $core_units 0 [expr {$start - 1}]]]
    while {$end < [llength $core_units] && ($count < $target || $chain == $core_chains - 1)} {
        incr count [llength [lindex $core_units $end 2]]
        incr end
    }
    lappend chains [serpentine [lrange $core_units $start [expr {$end - 1}]] $band]
    set start $end
}
lappend chains [serpentine [units_of [dict get $flops_of hclk]] $band]

# the net inside an input port, past the port buffer if there is one
proc port_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match {sg13g2_buf_*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# the tie cell that holds an output port until its chain reaches it
proc port_tie {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { utl::error FLW 952 "$port has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_tie*} $master]} { return $inst }
        if {![string match {sg13g2_buf_*} $master]} { utl::error FLW 953 "$port is driven by [$inst getName], not a tie cell" }
        set net [[$inst findITerm A] getNet]
    }
}

# stitch
set index 0
foreach chain $chains {
    if {[llength $chain] == 0} { utl::error FLW 954 "chain $index is empty" }

    # the chain ends on the last unit that is not a lone first stage
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {![dict exists $first_stage [[lindex $chain $position 2 end] getName]]} break
    }
    if {$position < 0} { utl::error FLW 956 "chain $index holds only first stages of synchronisers" }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
    set flops {}
    foreach unit $chain { lappend flops {*}[lindex $unit 2] }

    set previous [port_input_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set tie [port_tie "scan_out\[$index\]"]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set held [$iterm getNet] }
    }
    foreach iterm [$held getITerms] {
        if {[$iterm getInst] ne $tie} { $iterm connect $previous }
    }
    foreach bterm [$held getBTerms] { $bterm connect $previous }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $held
    utl::info FLW 955 "scan chain $index: [llength $flops] flops, [dict get $domain_of [[lindex $flops 0] getName]]"
    incr index
}
