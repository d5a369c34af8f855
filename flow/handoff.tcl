proc scale_last {line scale} {
    regexp {^(.*\s)(\S+)$} $line -> head value
    return "$head[format %.6g [expr {$value * $scale}]]"
}

proc read_design {} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_ODB)
}

switch $::env(HANDOFF_VIEW) {
    lef {
        read_design
        write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
    }
    sdc {
        read_design
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        write_sdc -no_timestamp $::env(HANDOFF_OUT)
    }
    spef {
        # the rules are nominal only, so a corner's file is the nominal extraction with its ground and
        # coupling capacitance scaled and its resistance left as it is. the unit line stays 1 PF,
        # because not every reader takes another factor there.
        set scale $::env(HANDOFF_CAP_SCALE)
        set in [open $::env(HANDOFF_SPEF)]
        set out [open $::env(HANDOFF_OUT) w]
        set section header
        set scaled 0
        while {[gets $in line] >= 0} {
            switch -exact -- [lindex [split $line] 0] {
                *C_UNIT {
                    if {![regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                        utl::error FLW 742 "[file tail $::env(HANDOFF_SPEF)] is in $line, not 1 PF"
                    }
                }
                *D_NET {
                    set line [scale_last $line $scale]
                    incr scaled
                }
                *CAP { set section cap }
                *RES - *END - *CONN - *INDUC { set section other }
                default {
                    if {$section eq "cap" && [string is digit -strict [lindex [split [string trim $line]] 0]]} {
                        set line [scale_last $line $scale]
                    }
                }
            }
            puts $out $line
            if {[string match {\*SPEF *} $line]} {
                puts $out "// nominal extraction with capacitance times $scale"
            }
        }
        close $in
        close $out
        if {$scaled == 0} {
            utl::error FLW 743 "[file tail $::env(HANDOFF_SPEF)] holds no net"
        }
        puts "$scaled nets, capacitance times $scale"
    }
    timing {
        # one corner a session: with both loaded the fast view took the slow minimum period
        read_design
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        read_spef $::env(HANDOFF_SPEF)
        write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_OUT)]] \
            -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_OUT)
    }
    default {
        utl::error FLW 741 "no hand-off view $::env(HANDOFF_VIEW)"
    }
}
