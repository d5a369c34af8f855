# spare cell clusters for metal-only changes
# clusters are placed so that every flop has one of its own clock within SPARE_REACH, with one more at
# each group of port registers. every input is tied through the cluster's own tie cells, outputs are
# left open, and the cells are dont_touch so that no repair resizes, buffers or removes them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_reach [expr {round(140.0 * $dbu)}]
set spare_grid [expr {round(20.0 * $dbu)}]
set macro_halo [expr {round(40.0 * $dbu)}]
set tie_loads 8

set spare_cells {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    xor2 sg13g2_xor2_1 1
    mux2 sg13g2_mux2_1 1
    aoi21 sg13g2_a21oi_1 1
    buf sg13g2_buf_4 1
    delay sg13g2_dlygate4sd3_1 1
    flop sg13g2_sdfrbpq_1 1
}
# the clusters at the port registers hold more flops, for a change to a port's word
set port_flops 4

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock port behind a flop's clock pin, through clock gates and buffers
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# flops by clock
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match {sg13g2_*df*} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set clock [spare_clock_port [$clock_pin getNet]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 961 "[$inst getName] has no clock port behind its clock pin"
    }
    dict lappend flops $clock [spare_center $inst]
}

# port registers at the west symbol pins and the east stream pins
proc spare_port_registers {block patterns direction} {
    set found {}
    foreach bterm [$block getBTerms] {
        set match 0
        foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set match 1 } }
        if {!$match || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match {sg13g2_*df*} $master]} {
                        lappend found $inst
                    } elseif {[string match {sg13g2_buf_*} $master]} {
                        set pin [expr {$direction eq "in" ? "X" : "A"}]
                        if {[$iterm isOutputSignal] == ($direction eq "out")} {
                            set other [[$inst findITerm $pin] getNet]
                            if {$other ne "NULL"} { lappend next $other }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

proc spare_mean {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [spare_center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set forced {}
foreach {patterns direction} {{sym_*} in {tmcc_* ews_flag} out} {
    set registers [spare_port_registers $block $patterns $direction]
    if {[llength $registers] == 0} {
        utl::error FLW 962 "no port registers found at $patterns"
    }
    lappend forced [list clk {*}[spare_mean $registers] port]
}

# candidate sites: a grid over the core, clear of the macros and their halos
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
        [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
}
set candidates {}
for {set y [expr {[$core yMin] + $spare_grid / 2}]} {$y < [$core yMax]} {incr y $spare_grid} {
    for {set x [expr {[$core xMin] + $spare_grid / 2}]} {$x < [$core xMax]} {incr x $spare_grid} {
        set clear 1
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set clear 0; break }
        }
        if {$clear} { lappend candidates [list $x $y] }
    }
}

# the port clusters go to the nearest free site
set forced [lmap entry $forced {
    lassign $entry clock fx fy kind
    set best ""
    foreach candidate $candidates {
        lassign $candidate x y
        set distance [expr {double($x - $fx) ** 2 + double($y - $fy) ** 2}]
        if {$best eq "" || $distance < $best} { set best $distance; set site $candidate }
    }
    list $clock {*}$site $kind
}]

# greedy cover of each clock's flops by discs of the reach
proc spare_cover {points candidates centers reach grid} {
    set reach2 [expr {double($reach) * $reach}]
    set index [dict create]
    set number 0
    foreach candidate $candidates {
        lassign $candidate x y
        dict set index [expr {$x / $grid}],[expr {$y / $grid}] $number
        incr number
    }
    set open [dict create]
    set count [lrepeat [llength $candidates] 0]
    set covers [dict create]
    set covered_by [dict create]
    set number 0
    set span [expr {$reach / $grid + 1}]
    foreach point $points {
        lassign $point px py
        set covered 0
        foreach center $centers {
            lassign $center cx cy
            if {(double($px - $cx) ** 2 + double($py - $cy) ** 2) <= $reach2} { set covered 1; break }
        }
        if {$covered} continue
        dict set open $number 1
        set gx [expr {$px / $grid}]
        set gy [expr {$py / $grid}]
        set near {}
        for {set i [expr {$gx - $span}]} {$i <= $gx + $span} {incr i} {
            for {set j [expr {$gy - $span}]} {$j <= $gy + $span} {incr j} {
                if {![dict exists $index $i,$j]} continue
                set candidate [dict get $index $i,$j]
                lassign [lindex $candidates $candidate] cx cy
                if {(double($px - $cx) ** 2 + double($py - $cy) ** 2) <= $reach2} {
                    lappend near $candidate
                    dict lappend covered_by $candidate $number
                    lset count $candidate [expr {[lindex $count $candidate] + 1}]
                }
            }
        }
        dict set covers $number $near
        incr number
    }
    set chosen {}
    while {[dict size $open] > 0} {
        set best 0
        set best_count -1
        set position 0
        foreach value $count {
            if {$value > $best_count} { set best $position; set best_count $value }
            incr position
        }
        if {$best_count <= 0} { utl::error FLW 963 "[dict size $open] flops are out of reach of every site" }
        lappend chosen [lindex $candidates $best]
        foreach number [dict get $covered_by $best] {
            if {![dict exists $open $number]} continue
            dict unset open $number
            foreach candidate [dict get $covers $number] {
                lset count $candidate [expr {[lindex $count $candidate] - 1}]
            }
        }
    }
    return $chosen
}

set clusters {}
foreach clock {clk hclk} {
    set given {}
    foreach entry $forced {
        if {[lindex $entry 0] eq $clock} {
            lappend given [lrange $entry 1 2]
            lappend clusters $entry
        }
    }
    set points {}
    foreach point [dict get $flops $clock] {
        lassign $point px py
        lappend points [list [expr {$px - [$core xMin]}] [expr {$py - [$core yMin]}]]
    }
    set shifted_candidates [lmap candidate $candidates {
        list [expr {[lindex $candidate 0] - [$core xMin]}] [expr {[lindex $candidate 1] - [$core yMin]}]
    }]
    set shifted_given [lmap center $given {
        list [expr {[lindex $center 0] - [$core xMin]}] [expr {[lindex $center 1] - [$core yMin]}]
    }]
    foreach center [spare_cover $points $shifted_candidates $shifted_given $spare_reach $spare_grid] {
        lappend clusters [list $clock [expr {[lindex $center 0] + [$core xMin]}] [expr {[lindex $center 1] + [$core yMin]}] logic]
    }
}

# cells of each cluster, packed in rows around its site
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_width [expr {round(30.0 * $dbu)}]
set number 0
set added 0
foreach cluster $clusters {
    lassign $cluster clock cx cy cluster_kind
    set prefix [format "spare_c%02d" $number]
    set cells {}
    foreach {kind master_name copies} $spare_cells {
        if {$kind eq "flop" && $cluster_kind eq "port"} { set copies $port_flops }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 964 "no cell $master_name" }
        for {set copy 0} {$copy < $copies} {incr copy} {
            lappend cells [odb::dbInst_create $block $master "${prefix}_${kind}_$copy"]
        }
    }

    set low_pins {}
    set high_pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect [[$block findBTerm $clock] getNet]
            } elseif {$pin eq "RESET_B"} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    foreach {value pins master_name} [list low $low_pins sg13g2_tielo high $high_pins sg13g2_tiehi] {
        set ties 0
        for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
            set tie [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_tie${value}_$ties"]
            set net [odb::dbNet_create $block "${prefix}_${value}_$ties"]
            [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] { $iterm connect $net }
            $net setDoNotTouch 1
            lappend cells $tie
            incr ties
        }
    }

    set x [expr {$cx - $row_width / 2}]
    set y [expr {$cy - $row_height}]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {$x > $cx + $row_width / 2} {
            set x [expr {$cx - $row_width / 2}]
            incr y $row_height
        }
        incr added
    }
    incr number
}
global_connect
utl::info FLW 965 "[llength $clusters] spare clusters, $added cells with their tie cells"
