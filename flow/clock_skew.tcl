# SRAM clock pins held within the skew target of the latest register, on the routed design
# The tree stage puts each 2048-word macro's clock pin ahead of its read registers, and the read
# registers of one macro can sit early in a tree whose registers spread over 0.5 ns, so that the pin
# ends up more than the skew limit before the latest register. Measured on extracted wires, a pin that
# lies over CLOCK_SKEW_TARGET (ns) before the latest register at the slow corner gets a delay chain in
# front of the cell that drives it, and each group of its read registers on one clock net a chain of
# about the same delay ending in a buffer, so that the pin keeps its lead over them. A read register
# is never taken past the latest register. flow/clock_skew.py plans the chains from the Liberty
# delays, and a second round mends what that model left; the tree's mean and the symbol branch are
# balanced after this step.
#
# Where a product sets SRAM_CLOCK_FINAL_AHEAD, a macro whose pin lies too little ahead of its read
# registers first gets its clock buffer on an earlier node (flow/clock_advance.py), below.
#
# Sourced by flow/clock_balance.tcl, whose procedures it uses.

proc skew_groups {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $path w]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin_iterm [$inst findITerm A_CLK]
        if {$pin_iterm eq "NULL" || [$pin_iterm getNet] eq "NULL"} {
            utl::error FLW 831 "[$inst getName] has no clock net"
        }
        set driver ""
        foreach iterm [[$pin_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { utl::error FLW 832 "nothing drives the clock pin of [$inst getName]" }
        set input ""
        foreach name {CLK A} {
            set iterm [$driver findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $name; break }
        }
        if {$input eq ""} { utl::error FLW 833 "[$driver getName] has no clock input" }
        # plain words, as flow/clock_arrivals.tcl writes the pin names
        puts $out [join [list pin [$inst getName] [get_full_name [get_pins [$inst getName]/A_CLK]] [$driver getName] \
            $input [[$driver getMaster] getName]] " "]
        # the way from the tree: the macro's own clock buffer in front of the gate, and its node
        set feeder ""
        foreach iterm [[[$driver findITerm $input] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set feeder [$iterm getInst] }
        }
        if {$feeder ne "" && [string match {sram_clock_buffer_*} [$feeder getName]]} {
            set node ""
            foreach iterm [$feeder getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach other [[$iterm getNet] getITerms] {
                        if {[$other isOutputSignal]} { set node [$other getInst] }
                    }
                }
            }
            if {$node eq ""} { utl::error FLW 839 "nothing drives [$feeder getName]" }
            set box [$driver getBBox]
            puts $out [join [list feed [$inst getName] [$feeder getName] [$node getName] \
                [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
                [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] " "]
        }
        foreach register [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -only_cells] {
            foreach pin [get_pins -of_objects $register -filter "is_clock"] {
                set db_inst [sta::sta_to_db_inst $register]
                set box [$db_inst getBBox]
                puts $out [join [list read [$inst getName] [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] \
                    [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
                    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] " "]
            }
        }
    }
    close $out
}

proc skew_move {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc skew_build {} {
    set block [ord::get_db_block]
    set ::skew_new_cells {}
    set dbu [$block getDbUnitsPerMicron]
    set number 0
    foreach entry $::skew_pin_chains {
        lassign $entry macro driver_name input cells
        set driver [$block findInst $driver_name]
        if {$driver eq "NULL"} { utl::error FLW 834 "no cell $driver_name" }
        set iterm [$driver findITerm $input]
        lassign [$driver getLocation] x y
        set prefix clock_skew_pin_${::skew_round}_$number
        set net [balance_chain $prefix $cells [$iterm getNet] [lmap cell $cells { list $x $y }]]
        for {set index 0} {$index < [llength $cells]} {incr index} { lappend ::skew_new_cells [$block findInst ${prefix}_$index] }
        skew_move $iterm $net
        incr number
    }
    set number 0
    foreach entry $::skew_lift_chains {
        lassign $entry macro net_name cells x y pins
        set iterms {}
        foreach name $pins {
            set pin [get_pins $name]
            if {[llength $pin] != 1} { utl::error FLW 835 "no pin $name" }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lappend iterms [$inst findITerm [get_property $pin lib_pin_name]]
        }
        set net [[lindex $iterms 0] getNet]
        foreach iterm $iterms {
            if {[$iterm getNet] ne $net} { utl::error FLW 836 "the read registers of one group of $macro hang on two nets" }
        }
        set point [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
        set prefix clock_skew_lift_${::skew_round}_$number
        set out [balance_chain $prefix $cells $net [lmap cell $cells { set point }]]
        for {set index 0} {$index < [llength $cells]} {incr index} { lappend ::skew_new_cells [$block findInst ${prefix}_$index] }
        foreach iterm $iterms { skew_move $iterm $out }
        incr number
    }
    balance_lock $::skew_new_cells
    utl::info FLW 837 "clock skew round $::skew_round: [llength $::skew_pin_chains] SRAM clock pins delayed, [llength $::skew_lift_chains] groups of read registers lifted"
}

# a macro's buffer on another node of the tree, the wires of its nets destroyed for the router
proc advance_build {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $::advance_moves {
        lassign $entry macro buffer_name node_name x y
        set buffer [$block findInst $buffer_name]
        set node [$block findInst $node_name]
        if {$buffer eq "NULL" || $node eq "NULL"} { utl::error FLW 827 "no cell $buffer_name or $node_name" }
        set new_net "NULL"
        foreach iterm [$node getITerms] {
            if {[$iterm isOutputSignal]} { set new_net [$iterm getNet] }
        }
        set nets [list $new_net]
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] eq "NULL" || ([[$iterm getNet] getSigType] ne "CLOCK" && [[$iterm getNet] getSigType] ne "SIGNAL")} continue
            lappend nets [$iterm getNet]
            if {[$iterm isInputSignal]} { skew_move $iterm $new_net }
        }
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    foreach entry $::advance_resizes {
        set buffer [$block findInst [lindex $entry 1]]
        if {![$buffer swapMaster [[ord::get_db] findMaster $::skew_advance_buffer]]} {
            utl::error FLW 829 "[lindex $entry 1] cannot take $::skew_advance_buffer"
        }
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    foreach entry $::advance_weaker {
        lassign $entry name master
        set leaf [$block findInst $name]
        if {![$leaf swapMaster [[ord::get_db] findMaster $master]]} {
            utl::error FLW 829 "$name cannot take $master"
        }
        foreach iterm [$leaf getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    # resized cells are legalised with the moved ones
    balance_lock [concat [lmap entry [concat $::advance_moves $::advance_resizes] { $block findInst [lindex $entry 1] }] \
        [lmap entry $::advance_weaker { $block findInst [lindex $entry 0] }]]
    utl::info FLW 828 "clock advance round $::skew_round: [llength $::advance_moves] SRAM clock buffers on other nodes, [llength $::advance_resizes] made $::skew_advance_buffer, [llength $::advance_weaker] read register leaves one size down"
}

# where a product sets SRAM_CLOCK_FINAL_AHEAD (ns), a macro whose pin lies under it by more than
# 0.03 ns first gets its buffer on a node nearer its aim, measured again after each round
# (flow/clock_advance.py), since the tree stage chose the nodes on estimated wires
if {[info exists ::env(SRAM_CLOCK_FINAL_AHEAD)] && $::env(SRAM_CLOCK_FINAL_AHEAD) ne ""} {
    set ::skew_advance_reach $::env(SRAM_CLOCK_REACH)
    set ::skew_advance_buffer sg13g2_buf_16
    set ::skew_weaker {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_2
        sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
    if {[info exists ::env(SRAM_CLOCK_FINAL_REACH)] && $::env(SRAM_CLOCK_FINAL_REACH) ne ""} {
        set ::skew_advance_reach $::env(SRAM_CLOCK_FINAL_REACH)
    }
    for {set ::skew_round 1} {$::skew_round <= 2} {incr ::skew_round} {
        set tag advance$::skew_round
        balance_measure $tag
        skew_groups $::balance_dir/${tag}_groups.txt
        puts [exec python3 $::balance_script_dir/clock_advance.py $::balance_dir/${tag}_slow.txt \
            $::balance_dir/${tag}_groups.txt $::env(SRAM_CLOCK_FINAL_AHEAD) 0.03 $::skew_advance_reach $::env(CLOCK_SKEW_TARGET) \
            $::balance_dir/${tag}_plan.tcl]
        uplevel #0 [list source $::balance_dir/${tag}_plan.tcl]
        set block [ord::get_db_block]
        set strongest {}
        set ::advance_resizes [lmap entry $::advance_resizes {
            set buffer [$block findInst [lindex $entry 1]]
            if {$buffer eq "NULL"} { utl::error FLW 827 "no cell [lindex $entry 1]" }
            if {[[$buffer getMaster] getName] eq $::skew_advance_buffer} {
                lappend strongest [lindex $entry 0]
                continue
            }
            set entry
        }]
        # leaves of the read registers of a macro whose buffer is already the strongest, one size down
        set ::advance_weaker {}
        foreach entry $::advance_leaves {
            lassign $entry macro net_name
            if {[lsearch -exact $strongest $macro] < 0} continue
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { utl::error FLW 827 "no net $net_name" }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[dict exists $::skew_weaker $master]} {
                    lappend ::advance_weaker [list [[$iterm getInst] getName] [dict get $::skew_weaker $master]]
                }
            }
        }
        if {[llength $::advance_moves] == 0 && [llength $::advance_resizes] == 0 && [llength $::advance_weaker] == 0} break
        balance_route advance_build
    }
}

# a round measures, plans and builds; a second round mends what the Liberty model of the chains left
set skew_libs {}
foreach corner_libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    lappend skew_libs [lindex $corner_libs 0]
}
for {set ::skew_round 1} {$::skew_round <= 3} {incr ::skew_round} {
    set tag skew$::skew_round
    balance_measure $tag
    skew_groups $::balance_dir/${tag}_groups.txt
    puts [exec python3 $::balance_script_dir/clock_skew.py $::balance_dir/${tag}_slow.txt $::balance_dir/${tag}_fast.txt \
        {*}$skew_libs $::env(CLOCK_SKEW_TARGET) $::balance_dir/${tag}_groups.txt $::balance_dir/${tag}_plan.tcl]
    uplevel #0 [list source $::balance_dir/${tag}_plan.tcl]
    if {[llength $::skew_pin_chains] == 0} break
    if {$::skew_round == 3} {
        utl::error FLW 838 "an SRAM clock pin still lies more than $::env(CLOCK_SKEW_TARGET) ns before the latest register after two rounds"
    }
    balance_route skew_build
}
