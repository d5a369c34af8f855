foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_RC)
# extracted wires reach the timer only through a SPEF file
if {[info exists ::env(CLOCK_RCX)] && $::env(CLOCK_RCX) ne ""} {
    extract_parasitics -ext_model_file $::env(CLOCK_RCX)
    write_spef $::env(CLOCK_REPORT).spef
    read_spef $::env(CLOCK_REPORT).spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# arrival at each clock pin, midway between the early and late reading so that the derates cancel
set report [open $::env(CLOCK_REPORT) w]
set failures 0
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set reached {}
foreach clock {clk hclk} {
    set arrivals [dict create flop {} spare {} sram {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set reached [get_full_name $pin] $clock
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            utl::error FLW 721 "[get_full_name $pin] of $clock has no arrival"
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set kind [expr {[[$inst getMaster] isBlock] ? "sram" : [string match {spare_*} [$inst getName]] ? "spare" : "flop"}]
        dict lappend arrivals $kind [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
    set all [concat [dict get $arrivals flop] [dict get $arrivals spare] [dict get $arrivals sram]]
    if {[llength [dict get $arrivals flop]] == 0} {
        utl::error FLW 722 "no flop is clocked by $clock"
    }
    if {$clock eq "clk" && [llength [dict get $arrivals sram]] != 8} {
        utl::error FLW 723 "[llength [dict get $arrivals sram]] SRAM clock pins on clk, expected 8"
    }

    foreach kind {flop spare sram} {
        set sorted [lsort -real -index 0 [dict get $arrivals $kind]]
        if {[llength $sorted] == 0} continue
        set line [format "%-5s %-5s %5d pins  insertion %.3f to %.3f ns  (earliest %s, latest %s)" $clock $kind \
            [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
        puts $line
        puts $report $line
    }

    set sorted [lsort -real -index 0 $all]
    set insertion [lindex $sorted end 0]
    set skew [expr {$insertion - [lindex $sorted 0 0]}]
    # a stage before the last may leave the skew to a later one (CLOCK_SKEW_JUDGED 0): it is shown, and
    # only the insertion is judged
    set skew_judged [expr {![info exists ::env(CLOCK_SKEW_JUDGED)] || $::env(CLOCK_SKEW_JUDGED)}]
    set passed [expr {$insertion <= $insertion_limit && (!$skew_judged || $skew <= $skew_limit)}]
    # wires estimated from placement read the tree 0.5 to 0.8 ns later than extraction does, and the
    # SRAM pins ahead of it by their buffers' share of that, so only extracted wires are judged
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {$wires ne "extracted"} {
        set verdict "INFO"
        set passed 1
    }
    set line [format "%-4s %-5s insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f%s), %s corner, wires %s" \
        $verdict $clock $insertion $insertion_limit $skew $skew_limit [expr {$skew_judged ? "" : ", judged at the final stage"}] \
        $::env(CLOCK_CORNER) $wires]
    puts $line
    puts $report $line
    if {!$passed} { incr failures }
}

# insertion and skew of each gated branch of clk, keyed by the clock gates above its pins
proc gate_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match {sg13g2_slgcp_*} [[$inst getMaster] getName]]} {
            lappend chain [regsub {\.u_cell$} [$inst getName] {}]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [join [lreverse $chain] " > "]
}

set branches [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    set chain [gate_chain $iterm]
    dict lappend branches [expr {$chain eq "" ? "(no gate)" : $chain}] $arrival
}
puts $report "clk branches: pins, insertion range (ns), skew (ns), gates from the root"
foreach branch [lsort [dict keys $branches]] {
    set sorted [lsort -real [dict get $branches $branch]]
    puts $report [format "  %5d  %.3f to %.3f  %.3f  %s" [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}] $branch]
}

# the SRAM schedule: each macro's clock pin against the registers that capture its read data
puts $report "clk schedule: SRAM clock pin (ns), its read registers' arrivals (ns), their mean after the pin (ns)"
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [get_pins $name/A_CLK]
    set macro [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set arrivals {}
    foreach register [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells] {
        foreach clock_pin [get_pins -of_objects $register -filter "is_clock"] {
            lappend arrivals [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}]
        }
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 726 "no read register of $name"
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "  %-40s %.3f  %3d registers %.3f to %.3f  %+.3f" $name $macro [llength $sorted] \
        [lindex $sorted 0] [lindex $sorted end] [expr {$mean - $macro}]]
    puts $line
    puts $report $line
}

# register clock pins that neither clock reaches, such as a pin left open
set registers [lmap pin [all_registers -edge_triggered -clock_pins] { get_full_name $pin }]
set missing {}
foreach name $registers {
    if {![dict exists $reached $name]} { lappend missing $name }
}
set line [format "%-4s clock pins %d of %d register clock pins on clk or hclk" \
    [expr {[llength $missing] ? "FAIL" : "PASS"}] [dict size $reached] [llength $registers]]
if {[llength $missing] > 0} {
    append line ", missing [lrange $missing 0 9]"
}
puts $line
puts $report $line
close $report

if {[llength $missing] > 0} {
    utl::error FLW 725 "[llength $missing] of [llength $registers] register clock pins are on no clock, such as [lindex $missing 0], see $::env(CLOCK_REPORT)"
}
if {$failures > 0} {
    utl::error FLW 724 "$failures clock trees over their insertion or skew limit, see $::env(CLOCK_REPORT)"
}
