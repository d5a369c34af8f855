# buffers for the test ports
# case analysis holds scan_en and test_mode in both modes and the chains reached scan_in and
# scan_out after the port buffers were placed, so their buffers are made here
set block [ord::get_db_block]
set fanout 8

proc is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc add_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect [odb::dbNet_create $block "${name}_net"]
    return $inst
}

proc port_place {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {min(max([$box xMin], 12 * $dbu), [[[ord::get_db_block] getDieArea] xMax] - 24 * $dbu)}] \
         [expr {[$box yMax] + 8 * $dbu}]
}

# one buffer between a port and its logic
proc buffer_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set name "port_buffer_[string map {[ _ ] {}} $port]"
    lassign [port_place $port] x y
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} return
        set buffer [add_buffer $name sg13g2_buf_2 $x $y]
        foreach iterm $loads { $iterm connect [[$buffer findITerm X] getNet] }
        [$buffer findITerm A] connect $net
    } else {
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} return
        set buffer [add_buffer $name sg13g2_buf_2 $x $y]
        $bterm connect [[$buffer findITerm X] getNet]
        [$buffer findITerm A] connect $net
    }
}

foreach port {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
              scan_in[8] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
              scan_out[7] scan_out[8]} {
    buffer_port $port
}

# scan_en, the pins behind any buffers that synthesis or placement gave it
proc scan_enable_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set inner [[$inst findITerm X] getNet]
            lappend leaves {*}[scan_enable_leaves $inner]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

# loads in groups of at most $size, split at the median of the longer side
proc split_groups {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_groups [lrange $sorted $half end] $size]
}

# scan_en tree, one level at a time from the leaves until one buffer is left at the root
set port_net [[$block findBTerm scan_en] getNet]
$port_net setDoNotTouch 0
set loads {}
foreach iterm [scan_enable_leaves $port_net] {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_count [llength $loads]
set level 0
while {$level == 0 || [llength $loads] > 1} {
    set next {}
    set number 0
    foreach group [split_groups $loads $fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
        set buffer [add_buffer "scan_en_tree_${level}_${number}" sg13g2_buf_4 $x $y]
        foreach load $group { [lindex $load 0] connect [[$buffer findITerm X] getNet] }
        lappend next [list [$buffer findITerm A] $x $y]
        incr number
    }
    set loads $next
    incr level
}
[lindex $loads 0 0] connect $port_net
lassign [port_place scan_en] x y
[[lindex $loads 0 0] getInst] setLocation $x $y
utl::info FLW 961 "scan_en drives $leaf_count pins through a tree of $level levels"
