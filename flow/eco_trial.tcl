# metal-only trial on the final database: a functional net is cut and two spare inverters of one
# cluster go into it in series, so that the function stays as it was. It follows the specification's
# rules for a metal-only change (doc/specification.rst, Spare cells): the spares' inputs come off
# their tie nets, dont_touch is lifted from the used spares only, no cell is added, moved, resized
# or removed, fillers included, and only the touched nets are routed again on Metal1 to Metal5.
#
# environment: ECO_START_ODB, ECO_NET (the net to cut), ECO_SPARES (two spare inverters, in order),
# ECO_OUT_ODB, ECO_FASTROUTE (the flow's global-route layer settings), ECO_ROUTE_ARGS
foreach name {ECO_START_ODB ECO_NET ECO_SPARES ECO_OUT_ODB ECO_FASTROUTE ECO_ROUTE_ARGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ECO TRIAL FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

proc eco_fail {message} {
    puts "ECO TRIAL FAIL: $message"
    exit 1
}

proc eco_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {($direction eq "out") == [$iterm isOutputSignal]} { return $iterm }
    }
    eco_fail "[$inst getName] has no $direction pin"
}

# the placement before the change: every instance with its master, place and orientation
proc eco_placement {block} {
    set places {}
    foreach inst [$block getInsts] {
        lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $places]
}
set before [eco_placement $block]

set net [$block findNet $::env(ECO_NET)]
if {$net eq "NULL"} { eco_fail "no net $::env(ECO_NET)" }
if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { eco_fail "$::env(ECO_NET) is not a free signal net" }
set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
if {[llength $drivers] != 1} { eco_fail "$::env(ECO_NET) has [llength $drivers] drivers" }
set driver [lindex $drivers 0]

set spares {}
foreach name $::env(ECO_SPARES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { eco_fail "no spare $name" }
    if {![string match {spare_c*} $name] || ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
        eco_fail "$name is not a spare inverter"
    }
    set output [[eco_pin $inst out] getNet]
    if {$output ne "NULL"} { eco_fail "$name is in use: its output drives [$output getName]" }
    lappend spares $inst
}
if {[llength $spares] != 2} { eco_fail "ECO_SPARES names [llength $spares] cells, not two" }

source $::env(ECO_FASTROUTE)
global_route -start_incremental

# the nets whose pins change lose their wires, the tie nets among them
set touched [list $net]
set ties {}
foreach inst $spares {
    set tie [[eco_pin $inst in] getNet]
    if {$tie eq "NULL" || ![string match {spare_c*_low_*} [$tie getName]]} {
        eco_fail "[$inst getName] is not on a tie net"
    }
    lappend touched $tie
    lappend ties $tie
}
foreach touched_net [lsort -unique $touched] {
    if {[$touched_net getWire] ne "NULL"} { odb::dbWire_destroy [$touched_net getWire] }
}

# driver -> first inverter -> second inverter -> the net's loads
set head [odb::dbNet_create $block eco_trial_head]
set middle [odb::dbNet_create $block eco_trial_middle]
if {$head eq "NULL" || $middle eq "NULL"} { eco_fail "the trial's nets exist already" }
set driver_inst [$driver getInst]
set kept [$driver_inst isDoNotTouch]
$driver_inst setDoNotTouch 0
$driver disconnect
$driver connect $head
$driver_inst setDoNotTouch $kept
lassign $spares first second
foreach inst $spares { $inst setDoNotTouch 0 }
foreach tie $ties { $tie setDoNotTouch 0 }
[eco_pin $first in] disconnect
[eco_pin $first in] connect $head
[eco_pin $first out] connect $middle
[eco_pin $second in] disconnect
[eco_pin $second in] connect $middle
[eco_pin $second out] connect $net
# the tie nets keep their other inputs, and their dont_touch with them
foreach tie $ties { $tie setDoNotTouch 1 }

global_route -end_incremental
detailed_route {*}$::env(ECO_ROUTE_ARGS)
if {[check_antennas] > 0} { eco_fail "antenna violations after the trial's route" }

# no instance may have moved, changed or gone, and none may have come
set after [eco_placement $block]
if {$before ne $after} {
    set changed 0
    foreach old $before new $after { if {$old ne $new} { incr changed } }
    eco_fail "the placement changed: $changed of [llength $before] instances differ"
}
write_db $::env(ECO_OUT_ODB)
puts "ECO TRIAL PASS: $::env(ECO_NET) driven through [$first getName] and [$second getName], [llength [lsort -unique $touched]] nets routed again, [llength $after] instances in place"
