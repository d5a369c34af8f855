# release 1.4 on release 1.3's final database: the slot index restart of eco/slot_restart.patch, built
# from the spare cells of cluster spare_c11 and wired in Metal1 to Metal5 alone. No cell is added,
# moved, resized or removed, fillers included (doc/specification.rst, Release 1.4 change).
#
# environment: CHANGE_START_ODB, CHANGE_OUT_ODB, CHANGE_FASTROUTE (the flow's global-route layer
# settings), CHANGE_ROUTE_ARGS, CHANGE_REPORT (the list of used cells and touched nets)
foreach name {CHANGE_START_ODB CHANGE_OUT_ODB CHANGE_FASTROUTE CHANGE_ROUTE_ARGS CHANGE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CHANGE FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(CHANGE_START_ODB)
set block [ord::get_db_block]

proc change_fail {message} {
    puts "CHANGE FAIL: $message"
    exit 1
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { change_fail "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { change_fail "no net $name" }
    return $net
}

proc placement {block} {
    set places {}
    foreach inst [$block getInsts] {
        lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $places]
}
set before [placement $block]

# the existing logic: index == SLOT_LENGTH - 1 (inverted) with its seven loads, the chain link from
# index[7] to index[15], and the reset and scan enable of frame_sync's flops nearby
set slot_end_gate [find_inst _37499_]
set slot_end_net [find_net _02709_]
set chain_from [find_net {u_frame_sync.index\[7\]}]
set chain_to [find_inst {u_frame_sync.index[15]$_DFFE_PP0P_}]
set reset_net [find_net net11915]
set scan_enable_net [find_net scan_en_tree_0_221_net]
set boundary_net [find_net u_frame_sync.frame_boundary]
set result_net [find_net u_frame_sync.u_correlator.result_valid]

if {[[$slot_end_gate findITerm Y] getNet] ne $slot_end_net} { change_fail "_37499_ does not drive _02709_" }
if {[[$chain_to findITerm SCD] getNet] ne $chain_from} { change_fail "index\[15\] does not follow index\[7\] on its chain" }
if {[[$chain_to findITerm RESET_B] getNet] ne $reset_net} { change_fail "net11915 is not the reset of index\[15\]" }
foreach iterm [$scan_enable_net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCE"} {
        change_fail "scan_en_tree_0_221_net has a load that is not a scan enable"
    }
}

# the spares, each free with its inputs on the cluster's ties
set spares {
    flop spare_c11_flop_0 sg13g2_sdfrbpq_1
    inv spare_c11_inv_0 sg13g2_inv_1
    nor2 spare_c11_nor2_0 sg13g2_nor2_1
    or2 spare_c11_or2_0 sg13g2_or2_1
    and2 spare_c11_and2_0 sg13g2_and2_1
}
set ties {}
foreach {role name master} $spares {
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} { change_fail "$name is not a $master" }
    set cell($role) $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { change_fail "$name is in use: it drives [$net getName]" }
        } elseif {$net eq "NULL" || ![string match {spare_c11_*} [$net getName]]} {
            change_fail "$name is not on its cluster's ties"
        } else {
            lappend ties $net
        }
    }
}
set ties [lsort -unique $ties]

source $::env(CHANGE_FASTROUTE)
global_route -start_incremental

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { change_fail "net $name exists already" }
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { change_fail "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

foreach inst [dict values [array get cell]] { $inst setDoNotTouch 0 }
foreach tie $ties { $tie setDoNotTouch 0 }

# slot_restart: set by frame_boundary, held until the next correlator result
set restart [new_net u_frame_sync.slot_restart]
set restart_n [new_net u_frame_sync.slot_restart_n]
set restart_held [new_net u_frame_sync.slot_restart_held]
set restart_next [new_net u_frame_sync.slot_restart_next]
attach $cell(flop) Q $restart
attach $cell(flop) D $restart_next
attach $cell(flop) RESET_B $reset_net
attach $cell(inv) A $restart
attach $cell(inv) Y $restart_n
attach $cell(nor2) A $restart_n
attach $cell(nor2) B $result_net
attach $cell(nor2) Y $restart_held
attach $cell(or2) A $boundary_net
attach $cell(or2) B $restart_held
attach $cell(or2) X $restart_next

# the flop joins the chain between index[7] and index[15]
attach $cell(flop) SCD $chain_from
attach $cell(flop) SCE $scan_enable_net
attach $chain_to SCD $restart

# index_next is 0 while slot_restart is set: the seven loads see ~(slot end | slot_restart)
set slot_end_raw [new_net u_frame_sync.slot_end_n]
set kept [$slot_end_gate isDoNotTouch]
$slot_end_gate setDoNotTouch 0
attach $slot_end_gate Y $slot_end_raw
$slot_end_gate setDoNotTouch $kept
attach $cell(and2) A $slot_end_raw
attach $cell(and2) B $restart_n
attach $cell(and2) X $slot_end_net

# the ties keep their dont_touch. a tie whose loads are all taken keeps its cell and its net, since a
# cell without a connection would leave the netlist, which sign-off counts as a removed cell
set unloaded_ties {}
foreach tie $ties {
    $tie setDoNotTouch 1
    if {[llength [$tie getITerms]] == 1} { lappend unloaded_ties [$tie getName] }
}

# every net whose pins changed is routed again
set touched [concat $ties [list $slot_end_net $chain_from $reset_net $scan_enable_net $boundary_net $result_net \
    $restart $restart_n $restart_held $restart_next $slot_end_raw]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route {*}$::env(CHANGE_ROUTE_ARGS)
if {[check_antennas] > 0} { change_fail "antenna violations after the change's route" }

set after [placement $block]
if {$before ne $after} {
    set changed 0
    foreach old $before new $after { if {$old ne $new} { incr changed } }
    change_fail "the placement changed: $changed of [llength $before] instances differ"
}

set report [open $::env(CHANGE_REPORT) w]
foreach {role name master} $spares { puts $report "used $name $master" }
foreach net $touched { puts $report "routed [$net getName]" }
foreach name $unloaded_ties { puts $report "unloaded $name" }
close $report
write_db $::env(CHANGE_OUT_ODB)
puts "CHANGE PASS: slot_restart built from [llength [array names cell]] spares of spare_c11, [llength $touched] nets routed again, [llength $after] instances in place"
