# buffers of the tree that drive one buffer alone
# The macros leave branch regions of the tree without sinks, so the tree builder keeps a buffer there
# that drives a single buffer further on, and the tree's mean arrival at the fast corner can come
# after the front end's edge, which the final stage's balance cannot take back, since it only adds
# delay. The first CLOCK_LEVELS_REMOVE such buffers on every way from the pin are taken out, from the
# pin down, and a way with fewer loses all it has. In the compact product every sink had two to seven
# of them and three took the mean from 0.801 to 0.686 ns. Release 2.0's tree met the edge without
# this step; the tree of the base product with the holding set repaired came 0.056 ns late, and one
# took it to 0.708 ns with a skew of 0.574 ns at the slow corner, where two broke the skew limit.
#
# Sourced after the tree is built and before the SRAM clock schedule.

proc clock_levels_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc clock_levels_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

# a cell of the tree passes the clock on: buffers, inverters and clock gates
proc clock_levels_passes {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master] || [string match {*slgcp*} $master]}
}

proc clock_levels_single {inst} {
    if {![string match {clkbuf_*} [$inst getName]] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    set output [clock_levels_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    set loads [clock_levels_loads [$output getNet]]
    if {[llength $loads] != 1} { return 0 }
    set load [[lindex $loads 0] getInst]
    expr {![$load isDoNotTouch] && [clock_levels_passes $load]}
}

# fewest such buffers on any way from a cell down to a sink
proc clock_levels_fewest {inst} {
    if {[info exists ::clock_levels_memo([$inst getName])]} { return $::clock_levels_memo([$inst getName]) }
    set fewest 0
    if {[clock_levels_passes $inst]} {
        set fewest 1000
        set output [clock_levels_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach load [clock_levels_loads [$output getNet]] {
                set fewest [expr {min($fewest, [clock_levels_fewest [$load getInst]])}]
            }
        }
        if {$fewest == 1000} { set fewest 0 }
        incr fewest [clock_levels_single $inst]
    }
    set ::clock_levels_memo([$inst getName]) $fewest
    return $fewest
}

proc clock_levels_remove {inst left removed_name} {
    upvar 1 $removed_name removed
    if {![clock_levels_passes $inst]} return
    set output [clock_levels_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} return
    set net [$output getNet]
    set loads [clock_levels_loads $net]
    if {$left > 0 && [clock_levels_single $inst]} {
        # the single load takes the buffer's input net
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        $load disconnect
        $load connect $input
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        clock_levels_remove $next [expr {$left - 1}] removed
        return
    }
    foreach load $loads {
        clock_levels_remove [$load getInst] $left removed
    }
}

set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
array unset ::clock_levels_memo
set fewest 1000
foreach load [clock_levels_loads $root_net] {
    set fewest [expr {min($fewest, [clock_levels_fewest [$load getInst]])}]
}
set removed 0
foreach load [clock_levels_loads $root_net] {
    clock_levels_remove [$load getInst] $::env(CLOCK_LEVELS_REMOVE) removed
}
utl::info FLW 971 "every way from clk had $fewest buffers that drive one buffer alone at least; up to $::env(CLOCK_LEVELS_REMOVE) taken off each way, $removed cells"
detailed_placement
estimate_parasitics -placement
