set block [ord::get_db_block]

# every supply pin on its net
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected] > 0} {
    utl::error FLW 931 "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}

# supply pins
# TopMetal2 over the block belongs to the chip, so the chip can reach the grid only at the die
# edges. a pin at each end of every full-height TopMetal1 strap takes the chip's feed from the
# north and the south.
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set pin_length [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    # the grid generator already marks each strap end that meets the die edge with a small pin,
    # which is replaced here by one of the pin length
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    set strap_count 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne [$strap_layer getName]} continue
            if {[$sbox yMin] > [$die yMin] || [$sbox yMax] < [$die yMax]} continue
            set south_end [list [$sbox yMin] [expr {[$sbox yMin] + $pin_length}]]
            set north_end [list [expr {[$sbox yMax] - $pin_length}] [$sbox yMax]]
            foreach end [list $south_end $north_end] {
                set bpin [odb::dbBPin_create $bterm]
                $bpin setPlacementStatus FIRM
                odb::dbBox_create $bpin $strap_layer [$sbox xMin] [lindex $end 0] [$sbox xMax] [lindex $end 1]
            }
            incr strap_count
        }
    }
    if {$strap_count == 0} {
        utl::error FLW 932 "$net_name has no TopMetal1 strap from the south to the north die edge"
    }
    utl::info FLW 933 "$net_name: $strap_count TopMetal1 straps, [expr {2 * $strap_count}] pins at the north and south edges"
}

# each supply net in one piece, with block pins
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
