foreach lef $::env(CHAINS_LEFS) {
    read_lef $lef
}
read_def $::env(CHAINS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(CHAINS_COUNT)

proc master_of {inst} {
    [$inst getMaster] getName
}

proc is_scan_flop {inst} {
    string match {sg13g2_sdf*} [master_of $inst]
}

# cells that a chain or a clock may pass through, and their input
proc pass_input {inst} {
    set master [master_of $inst]
    if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} { return A }
    if {[string match {sg13g2_inv_*} $master]} { return A }
    if {[string match {sg13g2_slgcp_*} $master]} { return CLK }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the next links of a chain on a net: scan inputs and scan outputs, seen through buffers and inverters
proc chain_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend found [list flop $inst $inverted]
        } elseif {$pin eq "A" && [pass_input $inst] eq "A"} {
            set flip [string match {sg13g2_inv_*} [master_of $inst]]
            set next [[output_of $inst] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[chain_loads $next [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set pin [pass_input [$driver getInst]]
        if {$pin eq ""} { return "" }
        set net [[[$driver getInst] findITerm $pin] getNet]
    }
    return ""
}

proc port_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# trace each chain from its input port
set on_chain [dict create]
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        utl::error FLW 981 "no port scan_in\[$chain\]"
    }
    set net [$input getNet]
    set flops {}
    set clocks {}
    while {1} {
        set next [chain_loads $net 0]
        if {[llength $next] == 0} {
            utl::error FLW 982 "chain $chain stops after [llength $flops] flops"
        }
        if {[llength $next] > 1} {
            utl::error FLW 983 "chain $chain branches after [llength $flops] flops, to [lmap item $next { lindex $item 0 }]"
        }
        lassign [lindex $next 0] kind object inverted
        if {$inverted} {
            utl::error FLW 984 "chain $chain is inverted after [llength $flops] flops"
        }
        if {$kind eq "port"} break
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            utl::error FLW 985 "chain $chain meets $name a second time"
        }
        dict set on_chain $name $chain
        lappend flops $object
        set clock [clock_port [$object findITerm CLK]]
        if {$clock eq ""} {
            utl::error FLW 986 "$name has no clock port behind its clock pin"
        }
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [[$object findITerm Q] getNet]
    }
    if {$object ne "scan_out\[$chain\]"} {
        utl::error FLW 987 "chain $chain ends at $object, not at scan_out\[$chain\]"
    }
    if {[llength $clocks] != 1} {
        utl::error FLW 988 "chain $chain mixes the clocks $clocks"
    }
    puts [format "chain %d: %s, %d flops, first %s, last %s" $chain [lindex $clocks 0] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    lappend rows [list $chain "``[lindex $clocks 0]``" [llength $flops] \
        "``scan_in\[$chain\]``" [port_x "scan_in\[$chain\]"] "``scan_out\[$chain\]``" [port_x "scan_out\[$chain\]"]]
}

# every scan flop on a chain but free spares, whose scan enable is still tied, and no other register
set scan_flops 0
set loose {}
set plain {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {[string match {spare_*} [$inst getName]] && $enable ne "NULL" && [$enable getNet] ne "NULL"
        && [string match {spare_c*_low_*} [[$enable getNet] getName]]} continue
    if {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} { lappend loose [$inst getName] }
    } elseif {[regexp {^sg13g2_(df|dl[hl])} [master_of $inst]]} {
        lappend plain "[$inst getName] ([master_of $inst])"
    }
}
if {[llength $loose] > 0} {
    utl::error FLW 989 "[llength $loose] of $scan_flops scan flops lie on no chain, such as [lindex $loose 0]"
}
if {[llength $plain] > 0} {
    utl::error FLW 990 "[llength $plain] registers without scan, such as [lindex $plain 0]"
}

# report
set header {chain clock flops "scan input" "x (um)" "scan output" "x (um)"}
set widths [lmap cell $header { string length $cell }]
foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc rst_line {cells widths} {
    string trimright [join [lmap cell $cells width $widths { format "%-*s" $width $cell }] "  "]
}
set digest [lindex [exec sha256sum $::env(CHAINS_DEF)] 0]
set lines [list ".. generated by flow/scan_chain_table.tcl from [file tail $::env(CHAINS_DEF)], sha256 $digest" "" \
    ".. table:: Scan chains ($scan_flops scan flops)" "" "   $rule" "   [rst_line $header $widths]" "   $rule"]
foreach row $rows {
    lappend lines "   [rst_line $row $widths]"
}
lappend lines "   $rule" ""
set output [open $::env(CHAINS_OUT) w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
