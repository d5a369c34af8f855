# worst hold slack by endpoint class at one corner, on sign-off's layout and parasitics, timed as the
# functional mode's constraints time it (propagated clocks, on-chip variation, removal and clock
# gating checks). For the run records (runs/*.rst); sign-off's own slack check is the judge.
#
# environment: HOLD_ODB, HOLD_LIBS (cells first), HOLD_SPEF, HOLD_SDC, HOLD_HELPER (the SDC helper
# that the constraints source), HOLD_CORNER, HOLD_ROLE, HOLD_OUT
foreach name {HOLD_ODB HOLD_LIBS HOLD_SPEF HOLD_SDC HOLD_HELPER HOLD_CORNER HOLD_ROLE HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HOLD CLASSES FAIL: $name is not set"
        exit 1
    }
}
foreach lib $::env(HOLD_LIBS) { read_liberty $lib }
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::env(SIGNOFF_CORNER) $::env(HOLD_CORNER)
set ::env(SIGNOFF_ROLE) $::env(HOLD_ROLE)
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_CORNER $::env(HOLD_CORNER)
set ::SIGNOFF_ROLE $::env(HOLD_ROLE)
set ::SIGNOFF_MODE func
source $::env(HOLD_HELPER)
set ::clock_tree_built 1
source $::env(HOLD_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the class of an endpoint pin
proc hold_class {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return "output ports" }
    if {[regexp {^u_ldpc\.u_check\d\.u_macro/A_DIN} $name]} { return "A_DIN of the check-state macros" }
    if {[regexp {^u_ldpc\.u_post\d\.u_macro/A_DIN} $name]} { return "A_DIN of the posterior macros" }
    if {[regexp {^u_ldpc\.u_(check|post)\d\.u_macro/} $name]} { return "SRAM address, enable and mask" }
    if {[regexp {^u_symbol_buffer\.u_fifo_mem\.u_macro/} $name]} { return "symbol buffer SRAM pins" }
    if {[regexp {/RESET_B$} $name]} { return "asynchronous resets (removal)" }
    return "flop data, scan and gate enables"
}

set classes {"A_DIN of the check-state macros" "A_DIN of the posterior macros" "SRAM address, enable and mask"
    "symbol buffer SRAM pins" "flop data, scan and gate enables" "asynchronous resets (removal)" "output ports"}
foreach class $classes {
    set count($class) 0
    set under($class) 0
    set worst($class) {}
}
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
    puts "HOLD CLASSES FAIL: no hold path found"
    exit 1
}
foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set class [hold_class $pin]
    incr count($class)
    if {$slack < 0.1} { incr under($class) }
    if {$worst($class) eq "" || $slack < $worst($class)} { set worst($class) $slack }
}
set out [open $::env(HOLD_OUT) w]
puts $out "corner $::env(HOLD_CORNER), [llength $ends] endpoints with a hold check"
foreach class $classes {
    if {$count($class) == 0} {
        close $out
        puts "HOLD CLASSES FAIL: no endpoint of the class $class"
        exit 1
    }
    puts $out [format "%-36s %6d  worst %+.3f  under 0.1 ns %d" $class $count($class) $worst($class) $under($class)]
}
close $out
puts "HOLD CLASSES written to $::env(HOLD_OUT)"
