# clock arrival at one corner, for the clock balance of the final stage
read_db $::env(ARRIVALS_ODB)
foreach lib $::env(ARRIVALS_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVALS_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set output [open $::env(ARRIVALS_OUT) w]

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        utl::error FLW 801 "[get_full_name $pin] has no clock arrival"
    }
    list $early $late
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# every register of the core clock
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    puts $output [concat register [get_full_name $pin] [arrival $pin]]
}

# the symbol port registers and the spare flops beside them
set symbol_pins {}
foreach register [get_fanout -from [get_ports {sym_valid sym_i* sym_q*}] -endpoints_only -only_cells] {
    if {[get_full_name $register] eq ""} continue
    foreach pin [get_pins -of_objects $register -filter "is_clock"] { lappend symbol_pins $pin }
}
foreach pin [get_pins -quiet spare_c00_flop_*/CLK] { lappend symbol_pins $pin }
if {[llength $symbol_pins] == 0} {
    utl::error FLW 802 "no symbol port register found"
}
foreach pin $symbol_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    puts $output [concat symbol [get_full_name $pin] [arrival $pin] [center $inst]]
}

# outputs of the tree's buffers that pass the rising edge as rising
foreach inst [$block getInsts] {
    if {![string match {clkbuf_*} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lassign [arrival $pin] early late
        if {$late < $half_period} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            puts $output [concat node [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $early $late [center $inst] $loads]
        }
    }
}
close $output
