foreach lef $::env(PINS_LEFS) {
    read_lef $lef
}
read_def $::env(PINS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc micron {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# the edge that a pin shape touches
proc edge_of {box} {
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return ""
}

# position along the edge, at the shape's centre
proc along {box edge} {
    if {$edge in {west east}} {
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc size_of {box} {
    return "[micron [expr {[$box xMax] - [$box xMin]}]] x [micron [expr {[$box yMax] - [$box yMin]}]]"
}

# rst simple table from a header and rows
proc rst_line {cells widths} {
    string trimright [join [lmap cell $cells width $widths { format "%-*s" $width $cell }] "  "]
}

proc rst_table {title header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list ".. table:: $title" "" "   $rule" "   [rst_line $header $widths]" "   $rule"]
    foreach row $rows {
        lappend lines "   [rst_line $row $widths]"
    }
    lappend lines "   $rule" ""
    return [join $lines \n]
}

# outline and rows
set rows_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$rows_box eq ""} {
        set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $rows_box x0 y0 x1 y1
        set rows_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {$rows_box eq ""} {
    utl::error FLW 971 "[file tail $::env(PINS_DEF)] has no rows"
}
set outline_rows [list \
    [list die "[micron [$die xMin]], [micron [$die yMin]]" "[micron [$die xMax]], [micron [$die yMax]]" \
        "[micron [$die dx]] x [micron [$die dy]]"] \
    [list rows "[micron [lindex $rows_box 0]], [micron [lindex $rows_box 1]]" \
        "[micron [lindex $rows_box 2]], [micron [lindex $rows_box 3]]" \
        "[micron [expr {[lindex $rows_box 2] - [lindex $rows_box 0]}]] x [micron [expr {[lindex $rows_box 3] - [lindex $rows_box 1]}]]"]]

# signal pins, one row a port or bus
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set index ""
    set base $name
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        utl::error FLW 972 "$name has [llength $bpins] pins, expected one"
    }
    set bpin [lindex $bpins 0]
    if {[$bpin getPlacementStatus] eq "NONE"} {
        utl::error FLW 973 "$name is not placed"
    }
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
        utl::error FLW 974 "$name has [llength $boxes] shapes, expected one"
    }
    set box [lindex $boxes 0]
    set edge [edge_of $box]
    if {$edge eq ""} {
        utl::error FLW 975 "$name does not touch the die edge"
    }
    dict lappend ports $base [list $index [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] [size_of $box] [along $box $edge]]
}
if {[dict size $ports] == 0} {
    utl::error FLW 976 "[file tail $::env(PINS_DEF)] has no signal pins"
}

set signal_rows {}
dict for {base bits} $ports {
    set bits [lsort -integer -index 0 [lmap bit $bits { if {[lindex $bit 0] eq ""} { lset bit 0 0 }; set bit }]]
    lassign [lindex $bits 0] first direction edge layer size start
    foreach bit $bits {
        if {[lrange $bit 1 4] ne [list $direction $edge $layer $size]} {
            utl::error FLW 977 "$base\[[lindex $bit 0]\] differs from bit $first in direction, edge, layer or size"
        }
    }
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set pitches [lsort -unique -integer [lmap a [lrange $bits 0 end-1] b [lrange $bits 1 end] { expr {[lindex $b 5] - [lindex $a 5]} }]]

    # a bus at an even pitch takes one row, any other port one row a bit
    if {[llength $bits] > 1 && [llength $pitches] == 1} {
        lassign [lindex $bits end] last - - - - finish
        set position "$axis [micron $start] (bit $first) to [micron $finish] (bit $last), pitch [micron [expr {abs([lindex $pitches 0])}]]"
        lappend signal_rows [list [lsearch {west east south north} $edge] [expr {min($start, $finish)}] \
            [list "``$base\[$last:$first\]``" $direction $edge $layer $size $position]]
        continue
    }
    foreach bit $bits {
        lassign $bit index - - - - centre
        set name [expr {[llength $bits] > 1 ? "$base\[$index\]" : $base}]
        lappend signal_rows [list [lsearch {west east south north} $edge] $centre \
            [list "``$name``" $direction $edge $layer $size "$axis [micron $centre]"]]
    }
}
set signal_rows [lsort -integer -index 1 $signal_rows]
set signal_rows [lmap row [lsort -integer -index 0 $signal_rows] { lindex $row 2 }]

# supply pins by net, edge and shape size
set supply_rows {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        utl::error FLW 978 "no supply pin $net_name"
    }
    set groups [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [edge_of $box]
            if {$edge eq ""} {
                utl::error FLW 979 "a $net_name shape at [micron [$box xMin]], [micron [$box yMin]] does not touch the die edge"
            }
            dict lappend groups [list $edge [[$box getTechLayer] getName] [size_of $box]] [along $box $edge]
        }
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key edge layer size
        set centres [lsort -integer [dict get $groups $key]]
        set pitches [lsort -unique -integer [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { expr {$b - $a} }]]
        set pitch uneven
        if {[llength $pitches] == 1} {
            set pitch [micron [lindex $pitches 0]]
        }
        set axis [expr {$edge in {west east} ? "y" : "x"}]
        lappend supply_rows [list $net_name $layer $edge [llength $centres] $size \
            "$axis [micron [lindex $centres 0]] to [micron [lindex $centres end]]" $pitch]
    }
}

# report
set digest [lindex [exec sha256sum $::env(PINS_DEF)] 0]
set text [join [list \
    ".. generated by flow/pin_table.tcl from [file tail $::env(PINS_DEF)], sha256 $digest" "" \
    [rst_table "Outline (um, origin at the lower left corner of the die)" {area "lower left" "upper right" size} $outline_rows] \
    [rst_table "Signal pins (um, centre of the pin along its edge)" {port direction edge layer "x by y" position} $signal_rows] \
    [rst_table "Supply pin shapes (um)" {net layer edge shapes "x by y" centres pitch} $supply_rows]] \n]
set output [open $::env(PINS_OUT) w]
puts -nonewline $output $text
close $output
puts $text
