set mode [expr {[info exists ::env(SPARE_MODE)] ? $::env(SPARE_MODE) : "write"}]
set view [expr {[info exists ::env(SPARE_VIEW)] ? $::env(SPARE_VIEW) : ""}]
set summary [expr {[info exists ::env(SPARE_SUMMARY)] ? $::env(SPARE_SUMMARY) : ""}]
set failures {}

proc finish {failures} {
    foreach failure [lrange $failures 0 29] {
        puts "FAIL $failure"
    }
    if {[llength $failures] > 30} {
        puts "FAIL and [expr {[llength $failures] - 30}] more"
    }
    if {[llength $failures] > 0} {
        set more [expr {[llength $failures] > 1 ? " ([llength $failures] faults)" : ""}]
        puts "SPARES FAIL: [lindex $failures 0]$more"
        exit 1
    }
    puts "SPARES PASS"
    exit 0
}

if {$mode ni {write check}} {
    finish [list "no mode $mode, only write or check"]
}
if {$mode eq "check" && $view eq ""} {
    finish [list "check mode without a view to read"]
}
if {![info exists ::env(SPARE_MAX_DISTANCE)] || ![string is double -strict $::env(SPARE_MAX_DISTANCE)]} {
    finish [list "no distance limit in SPARE_MAX_DISTANCE"]
}
set max_distance $::env(SPARE_MAX_DISTANCE)

# database, or DEF with its LEFs
if {[info exists ::env(SPARE_ODB)] && $::env(SPARE_ODB) ne ""} {
    set source $::env(SPARE_ODB)
    set status [catch { read_db $source } message]
    set from_def 0
} elseif {[info exists ::env(SPARE_DEF)] && $::env(SPARE_DEF) ne ""} {
    set source $::env(SPARE_DEF)
    set from_def 1
    set status [catch {
        foreach lef $::env(SPARE_LEFS) {
            read_lef $lef
        }
        read_def $source
    } message]
} else {
    finish [list "no database in SPARE_ODB and no DEF in SPARE_DEF"]
}
set block [ord::get_db_block]
if {$status != 0 || $block eq "NULL"} {
    finish [list "[file tail $source] was not read: $message"]
}
set dbu [$block getDbUnitsPerMicron]
puts "database [file tail $source]"

# cells of a cluster
set plan {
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
set port_clusters {spare_c00 spare_c01}
set port_flops 4
set tie_masters {low sg13g2_tielo high sg13g2_tiehi}
set tie_loads 8

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

proc has_load {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}
}

proc named_count {names} {
    expr {[llength $names] > 0 ? "[llength $names] ([join $names { }])" : 0}
}

proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [has_load $iterm]} { return 1 }
    }
    return 0
}

# clock port behind a clock pin, through the tree's buffers and inverters, and whether a clock gate
# lies on the way
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        if {[string match {sg13g2_slgcp_*} [[$driver getMaster] getName]]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $driver]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $gated]
}

# spare and tie cells by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {spare_*} $name]} continue
    if {![regexp {^(spare_c\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
        lappend failures "$name is not named as a spare cell"
        continue
    }
    dict lappend clusters $cluster [list $kind $inst]
}
if {[dict size $clusters] == 0} {
    finish [list "no spare cell in [file tail $source]"]
}

# DEF has no dont_touch, and writes FIRM as FIXED
set fixed_states [expr {$from_def ? {FIRM FIXED} : {FIRM}}]
set rows {}
set loose {}
set movable {}
set largest_load 0
foreach cluster [lsort [dict keys $clusters]] {
    set kinds [dict create]
    set all_cells {}
    foreach entry [dict get $clusters $cluster] {
        lassign $entry kind inst
        dict lappend kinds $kind $inst
        lappend all_cells $inst
        if {[$inst getPlacementStatus] ni $fixed_states} {
            lappend movable "[$inst getName] ([$inst getPlacementStatus])"
        }
    }

    # kinds, counts and masters
    set spares {}
    set spare_flops {}
    foreach {kind master copies} $plan {
        if {$kind eq "flop" && $cluster in $port_clusters} {
            set copies $port_flops
        }
        set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
        if {[llength $found] != $copies} {
            lappend failures "$cluster has [llength $found] $kind cells, not $copies"
        }
        foreach inst $found {
            if {[[$inst getMaster] getName] ne $master} {
                lappend failures "[$inst getName] is [[$inst getMaster] getName], not $master"
            }
        }
        lappend spares {*}$found
        if {$kind eq "flop"} {
            set spare_flops $found
        }
        dict unset kinds $kind
    }

    # one tie cell of each value for every eight inputs
    set wanted [dict create low 0 high 0]
    foreach inst $spares {
        foreach iterm [signal_inputs $inst] {
            set pin [[$iterm getMTerm] getName]
            if {$inst in $spare_flops && $pin eq "CLK"} continue
            dict incr wanted [expr {$inst in $spare_flops && $pin eq "RESET_B" ? "high" : "low"}]
        }
    }
    set ties {}
    foreach {value master} $tie_masters {
        set kind tie$value
        set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
        set copies [expr {([dict get $wanted $value] + $tie_loads - 1) / $tie_loads}]
        if {[llength $found] != $copies} {
            lappend failures "$cluster has [llength $found] $kind cells, not $copies"
        }
        foreach inst $found {
            if {[[$inst getMaster] getName] ne $master} {
                lappend failures "[$inst getName] is [[$inst getMaster] getName], not $master"
            }
            lappend ties [list $inst $value]
        }
        dict unset kinds $kind
    }
    foreach kind [dict keys $kinds] {
        lappend failures "$cluster has [llength [dict get $kinds $kind]] cells of no spare kind $kind"
    }

    # tie nets of the cluster by value, and tie cells that drive nothing
    set tie_nets [dict create]
    set unloaded_ties {}
    foreach tie $ties {
        lassign $tie inst value
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output eq ""} {
            lappend failures "[$inst getName] has no output"
            continue
        }
        if {[$output getNet] ne "NULL"} {
            dict set tie_nets [[$output getNet] getName] [list $value [$output getNet] $output]
        }
        if {![has_load $output]} {
            lappend unloaded_ties [$inst getName]
        }
    }

    # flops on the free branch of one clock
    set clocks {}
    foreach flop $spare_flops {
        lassign [clock_source [$flop findITerm CLK]] clock gated
        if {$clock eq ""} {
            lappend failures "[$flop getName] has no clock port behind its clock pin"
        } elseif {$gated} {
            lappend failures "[$flop getName] is behind a clock gate on $clock"
        }
        if {$clock ne "" && $clock ni $clocks} {
            lappend clocks $clock
        }
    }
    if {[llength $clocks] > 1} {
        lappend failures "$cluster has flops on $clocks"
    }
    set clock [lindex $clocks 0]

    # a free cell has every input on a tie of its value (a flop's clock pin aside) and drives nothing.
    # a used cell drives a load and has no input left on a tie.
    set used {}
    set spare_free 0
    foreach inst $spares {
        set tied {}
        set functional 0
        set mistied {}
        foreach iterm [signal_inputs $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend failures "[$inst getName]/$pin is open"
            } elseif {$inst in $spare_flops && $pin eq "CLK"} {
                continue
            } elseif {[dict exists $tie_nets [$net getName]]} {
                lappend tied "$pin on [$net getName]"
                set value [expr {$inst in $spare_flops && $pin eq "RESET_B" ? "high" : "low"}]
                if {[lindex [dict get $tie_nets [$net getName]] 0] ne $value} {
                    lappend mistied "[$inst getName]/$pin is tied [lindex [dict get $tie_nets [$net getName]] 0], not $value"
                }
            } else {
                set functional 1
            }
        }
        if {[drives_load $inst]} {
            lappend used [$inst getName]
            foreach pin $tied {
                lappend failures "used cell [$inst getName] has $pin"
            }
        } elseif {$functional} {
            lappend failures "[$inst getName] takes a functional input and drives nothing"
        } else {
            incr spare_free
            lappend failures {*}$mistied
            if {[$inst isDoNotTouch] == 0} {
                lappend loose [$inst getName]
            }
        }
    }

    # a tie net takes at most eight loads and no functional input. a cell that a change disconnected
    # and parked on a tie is allowed and has no function left, and so is a tie net without dont_touch
    # in a cluster in use.
    set parked {}
    foreach tie $ties {
        lassign $tie inst value
        if {[$inst isDoNotTouch] == 0} {
            lappend loose [$inst getName]
        }
    }
    dict for {name entry} $tie_nets {
        lassign $entry value net output
        if {[llength $used] == 0 && [$net isDoNotTouch] == 0} {
            lappend loose "net $name"
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend failures "tie net $name reaches a port"
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lappend failures "tie net $name has a second driver [$load getName]"
            } elseif {[string match {spare_*} [$load getName]] ? $load ni $spares : [drives_load $load]} {
                lappend failures "tie net $name reaches [$load getName]/[[$iterm getMTerm] getName]"
            } elseif {![string match {spare_*} [$load getName]]} {
                lappend parked [$load getName]
            }
            incr loads
        }
        set largest_load [expr {max($largest_load, $loads)}]
        if {$loads > $tie_loads} {
            lappend failures "tie net $name has $loads loads, more than $tie_loads"
        }
    }

    # centre of every cell of the cluster
    if {[llength $spares] == 0} {
        lappend failures "$cluster has no spare cell"
        continue
    }
    set x 0.0
    set y 0.0
    foreach inst $all_cells {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set x [expr {$x / [llength $all_cells] / $dbu}]
    set y [expr {$y / [llength $all_cells] / $dbu}]

    # a tie whose loads a change has all taken keeps its place with an open output
    if {[llength $used] == 0} {
        foreach name $unloaded_ties {
            lappend failures "$name drives nothing, and no cell of $cluster is used"
        }
    }
    set idle [lsort -unique [concat $unloaded_ties $parked]]
    lappend rows [list $cluster $clock [format %.3f $x] [format %.3f $y] [llength $spares] $spare_free [lsort $used] $idle]
}
if {[llength $rows] == 0} {
    finish [concat $failures [list "no cluster holds a spare cell"]]
}

# figures of the clusters
set by_clock [dict create]
set total 0
set free 0
set tie_total 0
set all_used {}
set all_idle {}
foreach row $rows {
    lassign $row cluster clock x y cells spare_free used idle
    incr total $cells
    incr free $spare_free
    lappend all_used {*}$used
    lappend all_idle {*}$idle
    if {$clock ne ""} {
        dict lappend by_clock $clock $row
    }
}
foreach entry [dict values $clusters] {
    incr tie_total [llength [lsearch -all -index 0 -regexp $entry {^tie}]]
}
set counts [lmap clock [lsort [dict keys $by_clock]] { format "%s %d" $clock [llength [dict get $by_clock $clock]] }]
puts "clusters [llength $rows]: [join $counts {, }]"
puts "spare cells $total, free $free, used [named_count $all_used], cells without function [named_count $all_idle]"
puts "tie cells $tie_total, at most $largest_load loads on a tie"
puts "cells not [join $fixed_states { or }] [llength $movable]"
if {[llength $movable] > 0} {
    lappend failures "[llength $movable] spare and tie cells are not [join $fixed_states { or }], such as [lindex $movable 0]"
}
if {$from_def} {
    puts "cells and tie nets not dont_touch: unchecked, DEF holds no dont_touch"
} else {
    puts "cells and tie nets not dont_touch [llength $loose]"
    if {[llength $loose] > 0} {
        lappend failures "[llength $loose] spare cells, tie cells and tie nets are not dont_touch, such as [lindex $loose 0]"
    }
}

# cells outside the clusters that drive nothing are counted and not failed, because the base layout
# already holds one, a repair buffer without a load
set other_idle {}
foreach inst [$block getInsts] {
    if {[string match {spare_*} [$inst getName]] || [$inst getName] in $all_idle} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {![drives_load $inst]} { lappend other_idle [$inst getName] }
            break
        }
    }
}
puts "other cells that drive nothing [llength $other_idle][expr {[llength $other_idle] > 0 ? ", such as [lrange $other_idle 0 4]" : ""}]"

# every other flop to the nearest cluster of its clock
set logic_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match {spare_*} [$inst getName]]} continue
    if {![string match {sg13g2_*df*} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    lassign [clock_source $clock_pin] clock gated
    if {$clock eq ""} {
        lappend failures "flop [$inst getName] has no clock port behind its clock pin"
        continue
    }
    dict lappend logic_flops $clock $inst
}
if {[dict size $logic_flops] == 0} {
    lappend failures "no flop with a clock in [file tail $source]"
}
set distances [dict create]
foreach clock [lsort [dict keys $logic_flops]] {
    if {![dict exists $by_clock $clock]} {
        lappend failures "no cluster on $clock for its [llength [dict get $logic_flops $clock]] flops"
        continue
    }
    set centers [lmap row [dict get $by_clock $clock] {
        list [lindex $row 0] [expr {[lindex $row 2] * $dbu}] [expr {[lindex $row 3] * $dbu}]
    }]
    set largest -1.0
    foreach inst [dict get $logic_flops $clock] {
        lassign [center $inst] fx fy
        set nearest ""
        set shortest 0.0
        foreach center $centers {
            lassign $center cluster cx cy
            set distance [expr {hypot($fx - $cx, $fy - $cy)}]
            if {$nearest eq "" || $distance < $shortest} {
                set nearest $cluster
                set shortest $distance
            }
        }
        if {$shortest > $largest} {
            set largest $shortest
            set worst [list [$inst getName] $nearest]
        }
    }
    set largest [expr {$largest / $dbu}]
    dict set distances $clock [list $largest {*}$worst [llength [dict get $logic_flops $clock]]]
    puts [format "largest distance %s %.2f um, from %s to %s, over %d flops" $clock $largest {*}$worst \
        [llength [dict get $logic_flops $clock]]]
    if {$largest > $max_distance} {
        lappend failures [format "%s is %.2f um from the nearest %s cluster %s, over %s um" [lindex $worst 0] \
            $largest $clock [lindex $worst 1] $max_distance]
    }
}

# the view, written or read back
set header {cluster clock x_um y_um cells free used without_function}
if {$mode eq "write" && $view ne ""} {
    set channel [open $view w]
    puts $channel [join $header ,]
    foreach row $rows {
        puts $channel [join [list {*}[lrange $row 0 5] [join [lindex $row 6] " "] [join [lindex $row 7] " "]] ,]
    }
    close $channel
    puts "view [file tail $view], [llength $rows] clusters"
}
if {$mode eq "check"} {
    if {![file exists $view]} {
        finish [concat $failures [list "view $view is missing"]]
    }
    set channel [open $view]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set listed [dict create]
    if {[lindex $lines 0] ne [join $header ,]} {
        lappend failures "view [file tail $view] starts with '[lindex $lines 0]', not its header"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line ,]
        if {[llength $fields] != 8 || ![regexp {^spare_c\d+$} [lindex $fields 0]]
            || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]
            || ![string is integer -strict [lindex $fields 4]] || ![string is integer -strict [lindex $fields 5]]} {
            lappend failures "view line $number is not read: $line"
            continue
        }
        if {[dict exists $listed [lindex $fields 0]]} {
            lappend failures "view lists [lindex $fields 0] twice"
        }
        dict set listed [lindex $fields 0] [list {*}[lrange $fields 0 5] [split [lindex $fields 6] " "] \
            [split [lindex $fields 7] " "]]
    }
    if {[dict size $listed] == 0} {
        lappend failures "view [file tail $view] lists no cluster"
    }
    set differences 0
    foreach row $rows {
        lassign $row cluster clock x y cells spare_free used idle
        if {![dict exists $listed $cluster]} {
            lappend failures "view: $cluster is missing"
            incr differences
            continue
        }
        lassign [lrange [dict get $listed $cluster] 1 end] view_clock view_x view_y view_cells view_free view_used \
            view_idle
        set before [llength $failures]
        if {$view_clock ne $clock} {
            lappend failures "view: $cluster is on $view_clock, the database's on $clock"
        }
        if {abs($view_x - $x) > 0.01 || abs($view_y - $y) > 0.01} {
            lappend failures "view: $cluster is at ($view_x, $view_y), the database's at ($x, $y)"
        }
        if {$view_cells != $cells || $view_free != $spare_free} {
            lappend failures "view: $cluster has $view_cells cells, $view_free free, the database's $cells and $spare_free"
        }
        if {[lsort $view_used] ne $used} {
            lappend failures "view: $cluster uses {$view_used}, the database's {$used}"
        }
        if {[lsort $view_idle] ne $idle} {
            lappend failures "view: $cluster leaves {$view_idle} without function, the database {$idle}"
        }
        if {[llength $failures] > $before} { incr differences }
        dict unset listed $cluster
    }
    foreach cluster [dict keys $listed] {
        lappend failures "view: $cluster is not in the database"
        incr differences
    }
    puts "view [file tail $view], [expr {[llength $lines] - 1}] lines, $differences clusters differ from the database"
}

# summary for the documents
if {$summary ne ""} {
    set table_rows {}
    foreach clock [lsort [dict keys $by_clock]] {
        set cells 0
        set spare_free 0
        set used 0
        set idle 0
        foreach row [dict get $by_clock $clock] {
            incr cells [lindex $row 4]
            incr spare_free [lindex $row 5]
            incr used [llength [lindex $row 6]]
            incr idle [llength [lindex $row 7]]
        }
        set distance none
        set flop none
        if {[dict exists $distances $clock]} {
            lassign [dict get $distances $clock] largest flop
            set distance [format %.1f $largest]
            set flop "``[string map {\\ {}} $flop]``"
        }
        lappend table_rows [list "``$clock``" [llength [dict get $by_clock $clock]] $cells $spare_free $used $idle \
            $distance $flop]
    }
    set table_header {clock clusters "spare cells" free used "without function" "largest distance (um)" "farthest flop"}
    set widths [lmap cell $table_header { string length $cell }]
    foreach row $table_rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    proc rst_line {cells widths} {
        string trimright [join [lmap cell $cells width $widths { format "%-*s" $width $cell }] "  "]
    }
    set digest [lindex [exec sha256sum $source] 0]
    set lines [list ".. generated by flow/spare_table.tcl from [file tail $source], sha256 $digest" "" \
        ".. table:: Spare clusters ($total spare cells, $free free, [llength $all_used] used,\
            [llength $all_idle] cells without function)" "" "   $rule" "   [rst_line $table_header $widths]" \
        "   $rule"]
    foreach row $table_rows {
        lappend lines "   [rst_line $row $widths]"
    }
    lappend lines "   $rule" ""
    set channel [open $summary w]
    puts $channel [join $lines \n]
    close $channel
    puts "summary [file tail $summary]"
}

finish $failures
