foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# queries in the constraints that match nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command matched_$command
    proc $command {args} [string map [list @ $command] {
        set found [matched_@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "@ $args" }
        return $found
    }]
}

# false paths that cut setup
# every false path of both modes is a hold exception, and one without -hold takes its paths out of
# setup timing while their budgets stay in place, so check_setup does not list them
set ::setup_cut {}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
    if {"-hold" ni $args || "-setup" in $args} {
        set caller [info frame -1]
        set where [expr {[dict exists $caller line] ? "line [dict get $caller line]" : [dict get $caller type]}]
        lappend ::setup_cut "$where: [dict get $caller cmd]"
    }
    # the timer looks up its caller's line in the frames above, and tailcall leaves it the sdc's own
    tailcall sdc_set_false_path {*}$args
}

source $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename matched_$command $command
}
rename set_false_path {}
rename sdc_set_false_path set_false_path
if {[llength $::unmatched] > 0} {
    utl::error FLW 981 "[file tail $::env(CHECK_SDC)] names what is not in the design: [join $::unmatched {; }]"
}
if {[llength $::setup_cut] > 0} {
    utl::error FLW 986 "[file tail $::env(CHECK_SDC)] has false paths without -hold: [join $::setup_cut {; }]"
}

# registers and clocks that the constraints leave untimed
set report $::env(CHECK_REPORT)
check_setup -verbose -no_clock -loops -generated_clocks > $report
if {[file size $report] > 0} {
    utl::error FLW 982 "[file tail $::env(CHECK_SDC)] leaves clocks untimed, see $report"
}

# ports without a budget and endpoints without a timed path
# check_setup also lists what only a set_max_delay bounds, such as rst_n and the first stage of
# the reset synchroniser behind it, so each one it lists is looked at again
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay > $report.endpoints
set channel [open $report.endpoints]
set untimed {}
set listed 0
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: There (is|are) (\d+) } $line -> verb count]} {
        incr listed $count
        continue
    }
    if {![regexp {^  (\S+)$} $line -> name]} {
        utl::error FLW 984 "check_setup printed a line that this check cannot read: $line"
    }
    incr listed -1
    if {[string first / $name] >= 0} {
        set object [get_pins -quiet $name]
        set direction ""
    } else {
        set object [get_ports -quiet $name]
        set direction [expr {[llength $object] ? [get_property $object direction] : ""}]
    }
    if {[llength $object] == 0} {
        lappend untimed $name
        continue
    }
    set ends [expr {$direction eq "input" ? [find_timing_paths -from $object -path_delay max]
                                           : [find_timing_paths -to $object -path_delay max]}]
    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained] || ![[lindex $ends 0] is_path_delay]} {
        lappend untimed $name
    }
}
if {$listed != 0} {
    utl::error FLW 985 "check_setup listed names that this check did not read"
}
close $channel
set untimed [lsort -unique $untimed]
if {[llength $untimed] > 0} {
    set count [expr {[llength $untimed] == 1 ? "1 port or endpoint" : "[llength $untimed] ports or endpoints"}]
    utl::error FLW 983 "[file tail $::env(CHECK_SDC)] leaves $count untimed, such as [lrange $untimed 0 4]"
}
