# the SRAM clock pins ahead of the registers that capture their read data
#
# An SRAM's read data leaves 9.50 ns after its clock at the slow corner with the late derate, and
# the read registers need 0.32 ns of setup and the 0.33 ns uncertainty: with one latency for both, a
# 10.000 ns period is missed by some 0.15 ns. So each macro's clock gate is moved from its leaf of
# the built tree to a buffer of its own (SRAM_CLOCK_BUFFER) on a node of the free clk tree. The node
# is the one whose arrival, with the buffer and the gate, lies closest to SRAM_CLOCK_AHEAD (ns)
# before the mean arrival of the macro's own read registers, within SRAM_CLOCK_REACH (um) of the
# macro's clock pin and with fewer than 8 loads, the library's fanout limit. The buffer
# keeps the long wire to the macro off the node, whose other sinks keep their latency. Leaf cells
# left without a load are removed. The macros' address, data and enable pins have over 2.5 ns of
# setup to spare, and gain the same time for hold.
#
# Sourced after the tree is built, with the clocks propagated, before the timing repair.

proc sram_clock_rise {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        utl::error FLW 961 "[get_full_name $pin] has no rising clock arrival"
    }
    return $arrival
}

# a cell of the tree is on the free clk tree if its way back to the clk port passes no clock gate
proc sram_clock_free {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[string match {*slgcp*} [[$inst getMaster] getName]]} { return 0 }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return 0 }
        foreach bterm [$input getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set inst $driver
    }
    return 0
}

# the macro's clock gate on a buffer of its own at a node of the tree, and back on its leaf
proc sram_clock_hang {block master index node iterm dbu} {
    lassign $node node_name net arrival nx ny
    set cell [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block sram_clock_$index]
    $clock_net setSigType CLOCK
    $cell setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
    $cell setPlacementStatus PLACED
    foreach cell_pin [$cell getITerms] {
        if {[$cell_pin isInputSignal]} { $cell_pin connect $net }
        if {[$cell_pin isOutputSignal]} { $cell_pin connect $clock_net }
    }
    $iterm disconnect
    $iterm connect $clock_net
    return $cell
}

proc sram_clock_unhang {cell iterm old_net} {
    set clock_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $clock_net
}

proc sram_clock_schedule {ahead reach buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
    estimate_parasitics -placement

    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        utl::error FLW 966 "no cell $buffer for the SRAM clock buffers"
    }
    # the buffer's own delay at the slow corner, driving the wire to a macro
    set buffer_delay 0.12

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {[llength $macros] != 8} {
        utl::error FLW 962 "[llength $macros] SRAM macros found, not 8"
    }
    # macros of the masters in SRAM_CLOCK_KEEP keep their clock on their leaf
    if {[info exists ::env(SRAM_CLOCK_KEEP)] && $::env(SRAM_CLOCK_KEEP) ne ""} {
        set macros [lmap inst $macros { expr {[[$inst getMaster] getName] in $::env(SRAM_CLOCK_KEEP) ? [continue] : $inst} }]
        utl::info FLW 969 "[llength $macros] SRAM macros scheduled, those of $::env(SRAM_CLOCK_KEEP) kept on their leaves"
    }

    # nodes of the free clk tree that pass the rising edge as rising: name, net, arrival, place
    set nodes {}
    foreach inst [$block getInsts] {
        if {![string match {clkbuf_*} [$inst getName]] && ![string match {clock_root_*} [$inst getName]]} continue
        if {![sram_clock_free $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$arrival eq "" || $arrival >= $half_period} continue
            set box [$inst getBBox]
            lappend nodes [list [$inst getName] [$iterm getNet] $arrival \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }

    # each macro's target lies SRAM_CLOCK_AHEAD before the mean arrival of its own read registers
    set targets {}
    foreach inst $macros {
        set name [$inst getName]
        set arrivals {}
        foreach register [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells] {
            foreach pin [get_pins -of_objects $register -filter "is_clock"] { lappend arrivals [sram_clock_rise $pin] }
        }
        if {[llength $arrivals] == 0} {
            utl::error FLW 968 "no read register of $name"
        }
        set read [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set targets $name [expr {$read - $ahead}]
        utl::info FLW 967 [format "%s: read registers at %.3f ns, clock pin at %.3f ns, target %.3f ns" $name $read \
            [sram_clock_rise [get_pins $name/A_CLK]] [dict get $targets $name]]
    }

    set moved {}
    set removed {}
    foreach inst $macros {
        set name [$inst getName]
        set now [sram_clock_rise [get_pins $name/A_CLK]]
        set target [dict get $targets $name]
        # the macro's own clock gate is moved with it, and its delay to the macro counts
        set iterm [$inst findITerm A_CLK]
        set gate_delay 0.0
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} continue
            set gate [$other getInst]
            if {[string match {*slgcp*} [[$gate getMaster] getName]]} {
                set iterm [$gate findITerm CLK]
                set gate_delay [expr {$now - [sram_clock_rise [get_pins [$gate getName]/CLK]]}]
            }
        }
        set old_net [$iterm getNet]
        lassign [[$inst findITerm A_CLK] getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        # a macro with no node in reach, or where SRAM_CLOCK_LATE_MAX (ns) is set, none that brings its
        # pin within that much of the target, looks twice and three times as far before it takes the
        # best found
        set late_max ""
        if {[info exists ::env(SRAM_CLOCK_LATE_MAX)] && $::env(SRAM_CLOCK_LATE_MAX) ne ""} {
            set late_max $::env(SRAM_CLOCK_LATE_MAX)
        }
        set best {}
        set best_cost {}
        set best_estimate {}
        foreach search [list $reach [expr {2 * $reach}] [expr {3 * $reach}]] {
            set candidates {}
            foreach node $nodes {
                lassign $node node_name net arrival nx ny
                if {$arrival > $target || $node_name in $removed} continue
                set distance [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$distance > $search} continue
                set loads 0
                foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
                if {$loads >= 8} continue
                # a wire of the tree's layers adds about 0.1 ns a millimetre at this drive
                set estimate [expr {$arrival + $buffer_delay + 0.0001 * $distance + $gate_delay}]
                lappend candidates [list [expr {abs($target - $estimate)}] $estimate $node]
            }
            set candidates [lsort -real -index 0 $candidates]
            if {[llength $candidates] > 0} {
                lassign [lindex $candidates 0] best_cost best_estimate best
            }
            if {$best ne "" && ($late_max eq "" || $best_estimate <= $target + $late_max)} break
        }
        if {$best eq ""} {
            utl::error FLW 963 "no tree node within $search um of $name/A_CLK arrives by [format %.3f $target] ns"
        }
        if {$search > $reach} {
            utl::info FLW 960 [format "%s/A_CLK: searched within %d um, pin estimated at %.3f ns against %.3f ns" \
                $name $search $best_estimate $target]
        }

        # with SRAM_CLOCK_LATE_MAX set, the pin is measured on each of the eight best nodes in turn, and
        # the first that brings it within that much of the target either way is kept, else the closest
        set index [llength $moved]
        set tries [expr {$late_max eq "" ? 1 : min(8, [llength $candidates])}]
        set measured {}
        for {set try 0} {$try < $tries} {incr try} {
            set node [lindex $candidates $try 2]
            set cell [sram_clock_hang $block $master $index $node $iterm $dbu]
            if {$tries == 1} break
            estimate_parasitics -placement
            set pin_arrival [sram_clock_rise [get_pins $name/A_CLK]]
            lappend measured [list [expr {abs($pin_arrival - $target)}] $try $pin_arrival]
            if {abs($pin_arrival - $target) <= $late_max} break
            sram_clock_unhang $cell $iterm $old_net
            set cell ""
        }
        if {$cell eq ""} {
            lassign [lindex [lsort -real -index 0 $measured] 0] miss try pin_arrival
            set node [lindex $candidates $try 2]
            set cell [sram_clock_hang $block $master $index $node $iterm $dbu]
        }
        if {$tries > 1} {
            utl::info FLW 959 [format "%s/A_CLK: %.3f ns on %s against %.3f ns, try %d of %d" $name $pin_arrival \
                [lindex $node 0] $target [expr {$try + 1}] $tries]
        }
        set best $node
        lassign $best node_name net arrival nx ny
        lappend moved [list $name $now $node_name $arrival]
        # leaf cells that drove only this pin go
        set net $old_net
        while {$net ne "NULL" && $net ne ""} {
            set loads 0
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { incr loads }
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$loads > 0 || $driver eq "" || ![string match {clkbuf_*} [$driver getName]]} break
            set upstream "NULL"
            foreach other [$driver getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} { set upstream [$other getNet] }
            }
            utl::info FLW 964 "removing [$driver getName], which drove only $name/A_CLK"
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $upstream
        }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    foreach entry $moved {
        lassign $entry name before node_name arrival
        set after [sram_clock_rise [get_pins $name/A_CLK]]
        utl::info FLW 965 [format "%s/A_CLK from %.3f to %.3f ns (%.3f ahead), on the output of %s" \
            $name $before $after [expr {$before - $after}] $node_name]
    }
}

sram_clock_schedule $::env(SRAM_CLOCK_AHEAD) $::env(SRAM_CLOCK_REACH) $::env(SRAM_CLOCK_BUFFER)
