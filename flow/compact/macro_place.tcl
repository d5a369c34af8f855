set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48
set halo 40.0
set channel 140.0
set south_channel 100.0

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap_down {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc place_fixed {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set posterior_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sep {[./]}
set posterior [lmap k {0 1 2} { find_macro $posterior_master "^u_ldpc${sep}u_post${k}${sep}u_macro$" }]
set check [lmap k {0 1 2 3} { find_macro $posterior_master "^u_ldpc${sep}u_check${k}${sep}u_macro$" }]
set symbol [find_macro $buffer_master "^u_symbol_buffer${sep}u_fifo_mem${sep}u_macro$"]

set macro_width [expr {[[[lindex $posterior 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $posterior 0] getMaster] getHeight] / double($dbu)}]

# slots of the ring, every pin side facing the lane field in the middle. the three posterior
# macros share one address and feed the read shifter together, so they take the north row;
# MACRO_ARRANGEMENT check_north swaps them with the check-state macros for the floorplan study.
if {$::env(MACRO_ARRANGEMENT) eq "check_north"} {
    set north [lrange $check 0 2]
    set west [lindex $posterior 0]
    set east [lindex $posterior 2]
    set south [list [lindex $posterior 1] [lindex $check 3]]
} else {
    set north $posterior
    set west [lindex $check 0]
    set east [lindex $check 3]
    set south [lrange $check 1 2]
}

# north row from west to east, pins facing south. the north edge carries no pins, so only this
# row can span the core.
set row_width [expr {3 * $macro_width + 2 * $halo}]
set north_y [snap_down [expr {$core_y1 - $macro_height}] $core_y0 $row_height]
set north_x [snap_down [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}] $core_x0 $site_width]
foreach inst $north k {0 1 2} {
    set x [snap_down [expr {$north_x + $k * ($macro_width + $halo)}] $core_x0 $site_width]
    place_fixed $inst $x $north_y R0
}

# one turned macro at each side edge, under a channel that keeps rows for the read registers of
# the north row's outer macros. R90 puts the pins east, R270 west.
set column_y [snap_down [expr {$north_y - $channel - $macro_width}] $core_y0 $row_height]
set east_x [snap_down [expr {$core_x1 - $macro_height}] $core_x0 $site_width]
place_fixed $west $core_x0 $column_y R90
place_fixed $east $east_x $column_y R270

# south pair, mirrored so that the pins face north, flush with the east edge. the east macro's
# pins lie under the east side macro, so the channel between them keeps 60 um of rows in front of
# the pins under that macro's keep-out. the band under the pair holds the AHB register file and the
# stream's output registers by the east pins. the two stand 40 um apart, as in the north row, so
# that the west one leaves 86 um of routing between itself and the symbol buffer, where every wire
# between the band and the front end passes; the clock enters through the gap between the two.
set south_y [snap_down [expr {$column_y - $south_channel - $macro_height}] $core_y0 $row_height]
set south_east_x [snap_down [expr {$core_x1 - $macro_width}] $core_x0 $site_width]
set south_west_x [snap_down [expr {$south_east_x - $halo - $macro_width}] $core_x0 $site_width]
place_fixed [lindex $south 0] $south_west_x $south_y MX
place_fixed [lindex $south 1] $south_east_x $south_y MX

# symbol buffer at the west edge under the west side macro, pins facing south to the front end
# and the symbol pins below it. the front end then shares one open region with the band, so that
# the configuration and scan wires between them need no corridor past a macro.
set symbol_height [expr {[[$symbol getMaster] getHeight] / double($dbu)}]
set symbol_y [snap_down [expr {$column_y - $halo - $symbol_height}] $core_y0 $row_height]
place_fixed $symbol $core_x0 $symbol_y R0

# keep-outs
# the three closed sides of a macro get a hard blockage, the pin side a soft one, so that read
# registers and pin buffers can still be legalised next to the pins
proc add_blockage {x0 y0 x1 y1 soft} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {max(round($x0 * $dbu), [$core xMin])}]
    set y0 [expr {max(round($y0 * $dbu), [$core yMin])}]
    set x1 [expr {min(round($x1 * $dbu), [$core xMax])}]
    set y1 [expr {min(round($y1 * $dbu), [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} return
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} { $blockage setSoft }
}

set south_boxes {}
foreach inst [concat $north [list $west $east] $south [list $symbol]] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set pin_side [dict get {R0 south MX north R90 east R270 west} [$inst getOrient]]
    set west_soft [expr {$pin_side eq "west"}]
    set east_soft [expr {$pin_side eq "east"}]
    add_blockage [expr {$x0 - $halo}] $y0 $x0 $y1 $west_soft
    add_blockage $x1 $y0 [expr {$x1 + $halo}] $y1 $east_soft
    add_blockage [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0 [expr {$pin_side eq "south"}]
    add_blockage [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}] [expr {$pin_side eq "north"}]
}

# channel rows above the side macros are kept for the north row's read registers
set channel_y0 [expr {$column_y + $macro_width + $halo}]
set channel_y1 [expr {$north_y - $halo}]
add_blockage $core_x0 $channel_y0 [expr {$core_x0 + $macro_height}] $channel_y1 1
add_blockage $east_x $channel_y0 $core_x1 $channel_y1 1

# every macro inside the core, on the manufacturing grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed [concat $north [list $west $east] $south [list $symbol]]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 902 "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        utl::error FLW 903 "[$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            utl::error FLW 904 "[$inst getName] overlaps [$other getName]"
        }
    }
}
