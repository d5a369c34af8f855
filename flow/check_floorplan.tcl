# floorplan and scan targets, held against a placed DEF and the flow's settings
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set report [open $::env(CHECK_REPORT) w]

proc result {name passed text} {
    upvar 1 failures failures report report
    set line [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    puts $line
    puts $report $line
    if {!$passed} { incr failures }
}

proc um {value} {
    upvar 1 dbu dbu
    expr {$value / $dbu}
}

# outline and aspect ratio
set variant [expr {[info exists ::env(CHECK_VARIANT)] ? $::env(CHECK_VARIANT) : "base"}]
if {$variant eq "compact"} {
    set planned_core {2479.68 2475.90}
    set planned_utilisation {65.0 80.0 "planned 73 %"}
} else {
    set planned_core {2850.24 2800.98}
    set planned_utilisation {48.0 60.0 "planned 54 % start"}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
lassign $planned_core planned_width planned_height
result outline [expr {abs($core_width - $planned_width) < 1.0 && abs($core_height - $planned_height) < 1.0}] \
    [format "core %.2f x %.2f um, planned %.2f x %.2f" $core_width $core_height $planned_width $planned_height]
result aspect_ratio [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "%.3f, allowed 1 to 1.3" $aspect]

# utilisation
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $planned_utilisation lowest highest planned
result utilisation [expr {$utilisation >= $lowest && $utilisation <= $highest}] \
    [format "%.1f %% (cells %.0f um2, macros %.0f um2), %s, allowed %.0f to %.0f" $utilisation $cell_area $macro_area \
        $planned $lowest $highest]

# macros by master and instance name
set sep {[./]}
if {$variant eq "compact"} {
    set orientations {P0 R0 P1 R0 P2 R0 C0 R90 C1 MX C2 MX C3 R270 SB R0}
} else {
    set orientations {P0 R0 P1 R0 P2 R0 C0 R90 C1 R90 C2 R270 C3 R270 SB MX}
}
set plan [list \
    P0 RM_IHPSG13_1P_2048x64_c2_bm_bist "^u_ldpc${sep}u_post0${sep}u_macro$" R0 \
    P1 RM_IHPSG13_1P_2048x64_c2_bm_bist "^u_ldpc${sep}u_post1${sep}u_macro$" R0 \
    P2 RM_IHPSG13_1P_2048x64_c2_bm_bist "^u_ldpc${sep}u_post2${sep}u_macro$" R0 \
    C0 RM_IHPSG13_1P_2048x64_c2_bm_bist "^u_ldpc${sep}u_check0${sep}u_macro$" R90 \
    C1 RM_IHPSG13_1P_2048x64_c2_bm_bist "^u_ldpc${sep}u_check1${sep}u_macro$" R90 \
    C2 RM_IHPSG13_1P_2048x64_c2_bm_bist "^u_ldpc${sep}u_check2${sep}u_macro$" R270 \
    C3 RM_IHPSG13_1P_2048x64_c2_bm_bist "^u_ldpc${sep}u_check3${sep}u_macro$" R270 \
    SB RM_IHPSG13_1P_512x64_c2_bm_bist "^u_symbol_buffer${sep}u_fifo_mem${sep}u_macro$" MX]
set macros [dict create]
foreach {label master pattern orientation} $plan {
    set orientation [dict get $orientations $label]
    set found [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        result macro_$label 0 "[llength $found] instances of $master match $pattern"
        continue
    }
    set inst [lindex $found 0]
    dict set macros $label $inst
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result macro_$label [expr {[$inst getOrient] eq $orientation && $inside && $fixed}] \
        [format "%s at (%.2f %.2f) %s, planned %s, %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
            [$inst getOrient] $orientation [expr {$fixed ? "fixed" : "not fixed"}]]
}

if {[dict size $macros] == 8} {
    proc box_of {label} {
        upvar 1 macros macros dbu dbu
        set box [[dict get $macros $label] getBBox]
        list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
    }
    lassign [box_of P0] p0x0 p0y0 p0x1 p0y1
    lassign [box_of P1] p1x0 p1y0 p1x1 p1y1
    lassign [box_of P2] p2x0 p2y0 p2x1 p2y1
    lassign [box_of C0] c0x0 c0y0 c0x1 c0y1
    lassign [box_of C1] c1x0 c1y0 c1x1 c1y1
    lassign [box_of C2] c2x0 c2y0 c2x1 c2y1
    lassign [box_of C3] c3x0 c3y0 c3x1 c3y1
    lassign [box_of SB] sbx0 sby0 sbx1 sby1
    set core_x0 [um [$core xMin]]
    set core_y0 [um [$core yMin]]
    set core_x1 [um [$core xMax]]
    set core_y1 [um [$core yMax]]

    result north_row [expr {$p0y1 > $core_y1 - 4.0 && $p0y0 == $p1y0 && $p1y0 == $p2y0
                            && abs($p1x0 - $p0x1 - 40.0) < 1.0 && abs($p2x0 - $p1x1 - 40.0) < 1.0}] \
        [format "P0 P1 P2 at the core top, gaps %.2f and %.2f um, planned 40" [expr {$p1x0 - $p0x1}] [expr {$p2x0 - $p1x1}]]
    if {$variant eq "compact"} {
        set channel [expr {$p0y0 - max($c0y1, $c3y1)}]
        result channel [expr {$channel >= 140.0 && $channel < 150.0}] [format "%.2f um under the north row, planned 140" $channel]
        result side_macros [expr {$c0x0 == $core_x0 && $c3x1 > $core_x1 - 0.5 && $c0y0 == $c3y0}] \
            [format "C0 at the west edge, C3 at the east edge, at y %.2f and %.2f" $c0y0 $c3y0]
        set south_channel [expr {$c3y0 - $c2y1}]
        set gap [expr {$c2x0 - $c1x1}]
        result south_pair [expr {$c1y0 == $c2y0 && $c2x1 > $core_x1 - 0.5 && abs($gap - 40.0) < 1.0
                                 && $south_channel >= 100.0 && $south_channel < 110.0 && $c1x0 - $sbx1 >= 80.0}] \
            [format "C1 and C2 at y %.2f, C2 at the east edge, %.2f um apart (planned 40), %.2f um under C3 (planned 100), %.2f um east of the symbol buffer (planned 80 at least)" \
                $c1y0 $gap $south_channel [expr {$c1x0 - $sbx1}]]
        result symbol_buffer [expr {$sbx0 == $core_x0 && $sby1 + 40.0 <= $c0y0 && $sby1 + 44.0 > $c0y0 && $sbx1 < $c1x0}] \
            [format "at (%.2f %.2f), at the west edge under C0, over the front end" $sbx0 $sby0]
    } else {
        set channel [expr {$p0y0 - max($c0y1, $c2y1)}]
        result channel [expr {$channel >= 140.0 && $channel < 150.0}] [format "%.2f um under the north row, planned 140" $channel]
        result columns [expr {$c0x0 == $core_x0 && $c1x0 == $core_x0 && $c2x1 == $core_x1 && $c3x1 == $core_x1
                              && $c0y0 > $c1y1 && $c2y0 > $c3y1 && $c0y0 - $c1y1 >= 40.0 && $c2y0 - $c3y1 >= 40.0}] \
            [format "C0 over C1 at the west edge, C2 over C3 at the east edge, gaps %.2f and %.2f um" [expr {$c0y0 - $c1y1}] [expr {$c2y0 - $c3y1}]]
        result symbol_buffer [expr {$sbx0 == $core_x0 && $sby0 == $core_y0 && $sby1 + 40.0 < $c1y0}] \
            [format "at (%.2f %.2f), south band under the west column" $sbx0 $sby0]
    }

    # overlaps between macros
    set overlaps 0
    set labels [dict keys $macros]
    foreach a $labels {
        foreach b $labels {
            if {[string compare $a $b] >= 0} continue
            lassign [box_of $a] ax0 ay0 ax1 ay1
            lassign [box_of $b] bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { incr overlaps }
        }
    }
    result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

    # keep-outs: 40 um on every side inside the core, hard on closed sides, soft on the pin side
    proc blocked {x y} {
        upvar 1 dbu dbu
        set kinds {}
        foreach blockage [[ord::get_db_block] getBlockages] {
            set box [$blockage getBBox]
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                lappend kinds [expr {[$blockage isSoft] ? "soft" : "hard"}]
            }
        }
        return $kinds
    }
    set missing {}
    foreach label $labels {
        lassign [box_of $label] x0 y0 x1 y1
        set pin_side [dict get {R0 south MX north R90 east R270 west} [[dict get $macros $label] getOrient]]
        foreach side {west east south north} {
            foreach step {0.1 0.5 0.9} depth {5.0 20.0 35.0} {
                switch $side {
                    west { set x [expr {$x0 - $depth}]; set y [expr {$y0 + $step * ($y1 - $y0)}] }
                    east { set x [expr {$x1 + $depth}]; set y [expr {$y0 + $step * ($y1 - $y0)}] }
                    south { set x [expr {$x0 + $step * ($x1 - $x0)}]; set y [expr {$y0 - $depth}] }
                    north { set x [expr {$x0 + $step * ($x1 - $x0)}]; set y [expr {$y1 + $depth}] }
                }
                if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} continue
                set kinds [blocked $x $y]
                set wanted [expr {$side eq $pin_side ? "soft" : "hard"}]
                if {$wanted ni $kinds || ($wanted eq "soft" && "hard" in $kinds)} {
                    lappend missing [format "%s %s keep-out missing on the %s side at (%.1f %.1f)" $label $wanted $side $x $y]
                }
            }
        }
    }
    result keep_outs [expr {[llength $missing] == 0}] \
        [expr {[llength $missing] ? [join [lrange $missing 0 2] {; }] : "40 um, hard on closed sides, soft on pin sides"}]

    # used SRAM signal pins near a legal row: a row whose nearest point is under no hard blockage
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
    set rows [dict create]
    foreach row [$block getRows] {
        set r [$row getBBox]
        dict lappend rows [expr {round(([$r yMin] / $dbu - $core_y0) / $row_height)}] \
            [list [expr {[$r xMin] / $dbu}] [expr {[$r yMin] / $dbu}] [expr {[$r xMax] / $dbu}] [expr {[$r yMax] / $dbu}]]
    }
    set far {}
    set pins 0
    foreach label $labels {
        foreach iterm [[dict get $macros $label] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            incr pins
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set best 1e9
            set first [expr {int(floor(($py - 20.0 - $core_y0) / $row_height)) - 1}]
            set last [expr {int(ceil(($py + 20.0 - $core_y0) / $row_height)) + 1}]
            for {set key $first} {$key <= $last} {incr key} {
                if {![dict exists $rows $key]} continue
                foreach row [dict get $rows $key] {
                    lassign $row x0 y0 x1 y1
                    set rx [expr {min(max($px, $x0), $x1)}]
                    set ry [expr {min(max($py, $y0), $y1)}]
                    set distance [expr {hypot($rx - $px, $ry - $py)}]
                    if {$distance < $best && $distance <= 20.0 && "hard" ni [blocked $rx $ry]} { set best $distance }
                }
            }
            if {$best > 20.0} { lappend far [format "%s/%s" $label [[$iterm getMTerm] getName]] }
        }
    }
    result sram_pins [expr {$pins > 0 && [llength $far] == 0}] \
        [expr {[llength $far] ? "[llength $far] of $pins pins over 20 um from a legal row, such as [lrange $far 0 3]" : "$pins used signal pins within 20 um of a legal row"}]
}

# pin sides
proc pin_side {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side west
    foreach {name distance} $distances { if {$distance < [dict get $distances $side]} { set side $name } }
    list $side [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}
set ::dbu $dbu
set misplaced {}
# the span along its edge that each group may take: the base keeps symbol and stream pins under
# the columns; the compact puts the symbol pins under the symbol buffer and the stream pins in the
# band under C2
set spans {west {0 1e9} east {0 1e9} south {0 1e9}}
if {[dict size $macros] == 8 && $variant eq "compact"} {
    set spans [list west [list 0 [expr {$sby0 - 40.0}]] east [list 0 [expr {$c2y0 - 40.0}]] south {0 1e9}]
} elseif {[dict size $macros] == 8} {
    set lowest_column [expr {min($c1y0, $c3y0) - 40.0}]
    set spans [list west [list 0 $lowest_column] east [list 0 $lowest_column] south {0 1e9}]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[llength [$bterm getBPins]] == 0} { lappend misplaced "$name unplaced"; continue }
    lassign [pin_side $bterm] side x y
    if {[string match sym_* $name]} {
        set wanted west
    } elseif {[string match tmcc_* $name] || [string match ews_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    set position [expr {$wanted eq "south" ? $x : $y}]
    lassign [dict get $spans $wanted] first last
    if {$side ne $wanted || $position < $first || $position > $last} {
        lappend misplaced [format "%s on the %s edge at (%.1f %.1f)" $name $side $x $y]
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge, such as [lrange $misplaced 0 3]" : \
        ($variant eq "compact" ? "symbol pins low west under the symbol buffer, stream pins low east, the rest south" : \
        "symbol pins low west, stream pins low east, the rest south")}]

# layers: signals up to Metal5, supplies on TopMetal1, nothing on TopMetal2
set top_signal $::env(CHECK_MAX_ROUTING_LAYER)
set above {}
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set channel [open $::env(CHECK_DEF)]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> name]} { set section $name }
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} { set section "" }
    if {$section eq "NETS" && [regexp {\m(TopMetal1|TopMetal2)\M} $line -> layer]} { lappend above "a signal wire on $layer" }
    if {$section eq "SPECIALNETS" && [regexp {\mTopMetal2\M} $line]} { lappend above "a supply wire on TopMetal2" }
}
close $channel
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {($supply && [$layer getName] ne "TopMetal1") || (!$supply && [$layer getRoutingLevel] > $top_level)} {
                lappend above "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
result layers [expr {$top_signal eq "Metal5" && [llength [lsort -unique $above]] == 0}] \
    [expr {[llength $above] ? "[lrange [lsort -unique $above] 0 3]" : "signals to $top_signal, supply pins on TopMetal1, TopMetal2 empty"}]

# scan chains, traced from scan_in to scan_out
proc clock_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[info exists ::clock_of_net([$net getName])]} { return $::clock_of_net([$net getName]) }
    set clock ""
    foreach bterm [$net getBTerms] { set clock [$bterm getName] }
    if {$clock eq ""} {
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set next [[$candidate getInst] findITerm CLK]
            if {$next eq "NULL"} { set next [[$candidate getInst] findITerm A] }
            if {$next ne "NULL"} { set clock [clock_of $next] }
        }
    }
    set ::clock_of_net([$net getName]) $clock
    return $clock
}
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { lappend found [list flop $inst] }
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port $bterm] }
    }
    return $found
}
set chained [dict create]
set chain_faults {}
set lengths {}
foreach chain {0 1 2 3 4 5 6 7 8} {
    set wanted [expr {$chain < 8 ? "clk" : "hclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [expr {$bterm eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
    set length 0
    set ended 0
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        set flop [lindex $loads 0 1]
        if {[dict exists $chained [$flop getName]]} { lappend chain_faults "chain $chain loops at [$flop getName]"; break }
        dict set chained [$flop getName] $chain
        incr length
        set clock [clock_of [$flop findITerm CLK]]
        if {$clock ne $wanted} { lappend chain_faults "chain $chain holds [$flop getName] on $clock" }
        set last $flop
        set loads [scan_loads [[$flop findITerm Q] getNet]]
    }
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port" && [[lindex $loads 0 1] getName] eq "scan_out\[$chain\]"} {
        set ended 1
    }
    if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\] after $length flops" }
    if {$length > 0} {
        set driver [[$last findITerm D] getNet]
        foreach candidate [$driver getITerms] {
            if {[$candidate isOutputSignal] && [string match {sg13g2_sdf*} [[[$candidate getInst] getMaster] getName]]
                    && [clock_of [[$candidate getInst] findITerm CLK]] ne $wanted} {
                lappend chain_faults "chain $chain ends on [$last getName], the first stage of a synchroniser"
            }
        }
    }
    lappend lengths $length
}
# a free spare flop, its scan enable still tied, stays out of the chains
proc free_spare {inst} {
    set enable [$inst findITerm SCE]
    expr {[string match {spare_*} [$inst getName]] && $enable ne "NULL" && [$enable getNet] ne "NULL"
        && [string match {spare_c*_low_*} [[$enable getNet] getName]]}
}
set unchained 0
foreach inst [$block getInsts] {
    if {[free_spare $inst]} continue
    if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr unchained }
}
if {$unchained > 0} { lappend chain_faults "$unchained scan flops in no chain" }
result scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "9 chains of $lengths flops, 8 on clk and 1 on hclk"}]

# scan_en on a buffer tree of at most 8 loads a net
set worst 0
set pending [list [[$block findBTerm scan_en] getNet]]
set enable_pins 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    set worst [expr {max($worst, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enable_pins
        }
    }
}
result scan_enable [expr {$worst <= 8 && $enable_pins > 0}] "$enable_pins SCE pins, at most $worst loads a net"

close $report
if {$failures > 0} {
    utl::error FLW 991 "$failures floorplan checks failed, see $::env(CHECK_REPORT)"
}
