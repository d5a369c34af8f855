set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set middle [expr {$die_x1 / 2}]

# port names by query, in bus order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {[llength $ports] == 0} {
            utl::error FLW 911 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary [lmap port $ports { get_name $port }]]
    }
    return $names
}

# one pin a name, from a start along the edge at a fixed pitch
proc place_row {names edge start pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set position $start
    foreach name $names {
        switch $edge {
            west { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $position] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer Metal2 -location [list $position 0] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

# symbol input, low on the west edge, between the symbol buffer and the west column
place_row [port_names {sym_valid sym_i* sym_q*}] west 255.0 6.72

# stream and emergency flag, low on the east edge
place_row [port_names {tmcc_valid tmcc_ready tmcc_last tmcc_error ews_flag tmcc_data*}] east 70.0 8.4

# clocks and resets at the middle of the south edge
place_row {rst_n clk} south [expr {$middle - 24.0}] 24.0
place_row {hclk hresetn} south [expr {$middle + 24.0}] 24.0

# ahb-lite on both sides of the clocks, inputs west and outputs east
set ahb_inputs [port_names {hsel haddr* htrans* hwrite hsize* hburst* hprot* hready hwdata*}]
place_row [lreverse $ahb_inputs] south [expr {$middle - 48.0}] -4.8
place_row [port_names {hreadyout hresp irq hrdata*}] south [expr {$middle + 72.0}] 4.8

# scan
# each core chain enters and leaves at the foot of its eighth of the core, the fabric chain
# beside the ahb pins, and the test inputs west of them
place_row {scan_en test_mode} south [expr {$middle - 500.0}] 24.0
place_row {scan_in[8] scan_out[8]} south [expr {$middle + 280.0}] 24.0
set strip [expr {($die_x1 - 20.16) / 8}]
foreach chain {0 1 2 3 4 5 6 7} {
    set x [expr {10.08 + ($chain + 0.5) * $strip}]
    if {abs($x - $middle) < 300.0} {
        set x [expr {$x < $middle ? $middle - 380.0 : $middle + 380.0}]
    }
    place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $x 12.0
}

# every port must have been placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 912 "port [$bterm getName] has no place on its edge"
    }
}
