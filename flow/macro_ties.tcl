# tie cells of the SRAM pins
# the flow gives every tied pin a tie cell of its own, about 200 at a check-state macro, and those
# crowd the pin edge so that the router found no Metal2 track for two tie nets at C1. Neighbouring
# pins of one macro and one value share a tie cell, eight pins at most, the library's fanout limit.
set block [ord::get_db_block]
set shared_pins 8
set removed 0

proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[string match {sg13g2_tie*} [$master getName]] && [llength [$net getITerms]] == 2} {
                return [$iterm getInst]
            }
            return ""
        }
    }
    return ""
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach macro $macros {
    set tied [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set tie [tie_driver $net]
        if {$tie eq ""} continue
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        set geometry [lindex $box 0]
        set position [expr {[$geometry xMin] + [$geometry yMin]}]
        dict lappend tied [[$tie getMaster] getName] [list $position $iterm $tie]
    }
    dict for {master pins} $tied {
        set sorted [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $sorted]} {incr first $shared_pins} {
            set group [lrange $sorted $first [expr {$first + $shared_pins - 1}]]
            set keeper [[lindex $group 0 1] getNet]
            foreach pin [lrange $group 1 end] {
                lassign $pin position iterm tie
                set net [$iterm getNet]
                $iterm disconnect
                $iterm connect $keeper
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
}
utl::info FLW 981 "$removed tie cells at SRAM pins removed, neighbouring pins share one"
