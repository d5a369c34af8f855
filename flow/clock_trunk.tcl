# the clk tree's mean arrival at one corner for each choice of the trunk's inverters
# The trunk is the chain of inverters between the clk pin and the tree's first branch, whose delay
# every sink shares. Each inverter in turn takes each master of TRUNK_MASTERS, every combination, and
# the mean arrival of the core clock's registers (midway between the early and the late reading) is
# written for each: a line 'choice MASTER ... MEAN', after the present one ('present MASTER ... MEAN'). The routed wires stay as extracted.
read_db $::env(ARRIVALS_ODB)
foreach lib $::env(ARRIVALS_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVALS_SPEF)

set block [ord::get_db_block]
set trunk {}
set net [[$block findBTerm clk] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} break
    lappend trunk [$inst getName]
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} break
}
if {[llength $trunk] == 0} {
    utl::error FLW 841 "the clk pin drives no inverter alone"
}

set registers [all_registers -rise_clock clk -edge_triggered -clock_pins]
proc tree_mean {} {
    set sum 0.0
    foreach pin $::registers {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            utl::error FLW 842 "[get_full_name $pin] has no clock arrival"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    expr {$sum / [llength $::registers]}
}

# every combination, as an odometer over the trunk's inverters
set output [open $::env(ARRIVALS_OUT) w]
puts $output "trunk [join $trunk { }]"
puts $output "present [join [lmap name $trunk { [[$block findInst $name] getMaster] getName }] { }] [format %.5f [tree_mean]]"
set masters $::env(TRUNK_MASTERS)
set digits [lrepeat [llength $trunk] 0]
while {1} {
    set choice [lmap digit $digits { lindex $masters $digit }]
    foreach name $trunk master $choice {
        if {[[[$block findInst $name] getMaster] getName] ne $master} {
            replace_cell $name $master
        }
    }
    puts $output "choice [join $choice { }] [format %.5f [tree_mean]]"
    set position 0
    while {$position < [llength $digits]} {
        lset digits $position [expr {[lindex $digits $position] + 1}]
        if {[lindex $digits $position] < [llength $masters]} break
        lset digits $position 0
        incr position
    }
    if {$position == [llength $digits]} break
}
close $output
