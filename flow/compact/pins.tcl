set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every signal pin at its place in the pin plan
set plan [open $::env(PIN_PLAN)]
set planned 0
while {[gets $plan line] >= 0} {
    if {[string match {#*} $line] || [string match "name\t*" $line]} continue
    lassign [split $line \t] name edge layer x y
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 913 "the pin plan names $name, which is no port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr planned
}
close $plan

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 912 "port [$bterm getName] is not in the pin plan"
    }
}
utl::info FLW 914 "$planned pins placed from the pin plan"
