# clock balance against the front end's edge, on the routed design
# the chip balances the front end's tree to the clk pin with release 1.1's mean insertion delay. The
# tree builder's mean moves by 0.1 ns or more with small changes of the netlist, and the symbol port
# registers' branch does not scale between corners as that edge does. So the routed tree is measured
# at both corners, the trunk's inverters and a root delay take its mean to the edge at the fast
# corner, and the symbol port registers get one or two branches from taps on the tree, whose cells
# and share of the registers are chosen from the measured arrivals and chosen again once they are
# routed (flow/clock_balance.py). Their pads then take other cells where they stand until the
# measured symbol registers lie within 0.004 ns of the edge at both corners.
set ::balance_dir $::env(RESULTS_DIR)/clock_balance
file mkdir $::balance_dir
set ::balance_script_dir [file dirname [info script]]

proc balance_measure {tag} {
    global balance_dir balance_script_dir
    set odb $balance_dir/$tag.odb
    write_db $odb
    foreach corner {slow fast} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
        set ::env(ARRIVALS_ODB) $odb
        set ::env(ARRIVALS_LIBS) $libs
        set ::env(ARRIVALS_SDC) [file join $balance_script_dir .. constraints func.sdc]
        set ::env(ARRIVALS_SPEF) $::env(RESULTS_DIR)/6_1_fill.spef
        set ::env(ARRIVALS_OUT) $balance_dir/${tag}_$corner.txt
        exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
            $balance_script_dir/clock_arrivals.tcl > $balance_dir/${tag}_$corner.log 2>@1
    }
    file delete $odb
}

proc balance_plan {tag mode args} {
    global balance_dir balance_script_dir
    set report [exec python3 $balance_script_dir/clock_balance.py $mode $balance_dir/${tag}_slow.txt \
        $balance_dir/${tag}_fast.txt {*}[balance_libs] $::env(FRONT_END_EDGE_SLOW) $::env(FRONT_END_EDGE_FAST) \
        $balance_dir/${tag}_plan.tcl {*}$args]
    puts $report
    uplevel #0 [list source $balance_dir/${tag}_plan.tcl]
}

proc balance_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { utl::error FLW 811 "net $name exists" }
    return $net
}

proc balance_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 812 "cell $name exists or $master is unknown" }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc balance_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {($direction eq "out") == [$iterm isOutputSignal]} { return $iterm }
    }
    utl::error FLW 813 "[$inst getName] has no $direction pin"
}

# a chain of cells from a net to a new net, the cells placed at the given points
proc balance_chain {prefix cells from points} {
    set net $from
    set number 0
    foreach master $cells point $points {
        set inst [balance_cell $master ${prefix}_$number {*}$point]
        [balance_pin $inst in] connect $net
        set net [balance_net ${prefix}_net_$number]
        [balance_pin $inst out] connect $net
        incr number
    }
    return $net
}

# cells and nets of an earlier balance, the tree's first cell given back to the clock pin
proc balance_remove {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match {clock_root_*} [$inst getName]] || [string match {symbol_clock_*} [$inst getName]]} {
            lappend cells $inst
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[string match {clock_root_net_*} [$net getName]] || [string match {symbol_clock_*} [$net getName]]} {
            lappend nets $net
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[lsearch -exact $cells $inst] >= 0} continue
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            if {[string match {clock_root_net_*} [$net getName]]} { $iterm connect $port_net }
            $inst setDoNotTouch $kept
        }
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# clock buffers of the tree left without loads, and the nets that they drove
proc balance_prune {} {
    set block [ord::get_db_block]
    set pruned 1
    set count 0
    while {$pruned} {
        set pruned 0
        foreach inst [$block getInsts] {
            if {![string match {clkbuf_*} [$inst getName]]} continue
            set output [balance_pin $inst out]
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            }
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            odb::dbInst_destroy $inst
            incr count
            set pruned 1
        }
    }
    return $count
}

proc balance_build {tag} {
    global clock_root_cells symbol_taps symbol_pads symbol_leaf_branches symbol_leaf_cell symbol_leaf_pins balance_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # root delay between the clock pin and the first cell of the tree
    set port_net [[$block findBTerm clk] getNet]
    set loads [$port_net getITerms]
    if {[llength $clock_root_cells] > 0} {
        set first [[lindex $loads 0] getInst]
        lassign [$first getLocation] x y
        set points [lmap cell $clock_root_cells { list $x $y }]
        set root_net [balance_chain clock_root $clock_root_cells $port_net $points]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $root_net
        }
    }

    # the symbol port registers' clock pins, from the measured list, in order of x, and their leaves
    set flops {}
    set channel [open $balance_dir/${tag}_slow.txt]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] ne "symbol"} continue
        set name [lindex $line 1]
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL"} { utl::error FLW 814 "no register [file dirname $name]" }
        lappend flops [list [lindex $line 4] [lindex $line 5] [$inst findITerm [file tail $name]]]
    }
    close $channel
    set flops [lsort -real -index 0 $flops]
    set groups {}
    for {set first 0} {$first < [llength $flops]} {incr first $symbol_leaf_pins} {
        lappend groups [lrange $flops $first [expr {$first + $symbol_leaf_pins - 1}]]
    }
    if {[llength $groups] != [llength $symbol_leaf_branches]} {
        utl::error FLW 826 "[llength $groups] leaves of symbol registers, [llength $symbol_leaf_branches] planned"
    }

    # each branch's pads along the line from its tap to its registers' centre
    set trunks {}
    foreach tap $symbol_taps pads $symbol_pads number [lsearch -all $symbol_taps *] {
        set own {}
        foreach group $groups branch $symbol_leaf_branches {
            if {$branch == $number} { lappend own {*}$group }
        }
        if {[llength $own] == 0} { utl::error FLW 827 "symbol branch $number has no leaf" }
        set center_x [expr {[tcl::mathop::+ {*}[lmap flop $own { lindex $flop 0 }]] / [llength $own] * $dbu}]
        set center_y [expr {[tcl::mathop::+ {*}[lmap flop $own { lindex $flop 1 }]] / [llength $own] * $dbu}]
        lassign $tap tap_name tap_pin
        set tap_inst [$block findInst $tap_name]
        if {$tap_inst eq "NULL"} { utl::error FLW 815 "no tap $tap_name" }
        set tap_net [[$tap_inst findITerm $tap_pin] getNet]
        lassign [$tap_inst getLocation] tap_x tap_y
        set count [llength $pads]
        set points {}
        for {set pad 0} {$pad < $count} {incr pad} {
            set share [expr {($pad + 1.0) / ($count + 1.0)}]
            lappend points [list [expr {$tap_x + $share * ($center_x - $tap_x)}] [expr {$tap_y + $share * ($center_y - $tap_y)}]]
        }
        lappend trunks [balance_chain symbol_clock_pad_$number $pads $tap_net $points]
    }

    # leaves of at most symbol_leaf_pins registers, each at its registers' centre
    set leaf 0
    foreach group $groups branch $symbol_leaf_branches {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 0 }]] / [llength $group] * $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / [llength $group] * $dbu}]
        set net [balance_chain symbol_clock_leaf_$leaf [list $symbol_leaf_cell] [lindex $trunks $branch] [list [list $x $y]]]
        foreach flop $group {
            set iterm [lindex $flop 2]
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
            $inst setDoNotTouch $kept
        }
        incr leaf
    }
    set pruned [balance_prune]
    utl::info FLW 816 "clock balance: root [llength $clock_root_cells] cells, symbol branches from [join [lmap tap $symbol_taps { lindex $tap 0 }] { and }] with [join [lmap pads $symbol_pads { llength $pads }] { and }] pads, $leaf leaves, $pruned tree buffers left without loads removed"
}

# every placed cell but the given ones locked until the legalisation is over, so that only new and
# moved cells move; the final stage's skew step inserts chains among the read registers, whose
# legalisation had taken a read register 154.5 um from its spare cluster, over the 150 um limit
proc balance_lock {moving} {
    set ::balance_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $moving $inst] >= 0} continue
        set status [$inst getPlacementStatus]
        if {$status ne "PLACED"} continue
        lappend ::balance_locked $inst $status
        $inst setPlacementStatus LOCKED
    }
}

proc balance_route {{edit {}}} {
    remove_fillers
    global_route -start_incremental
    if {$edit ne ""} { uplevel #0 $edit }
    detailed_placement
    # an edit may lock the cells that it leaves in place for the legalisation (balance_lock)
    if {[info exists ::balance_locked]} {
        foreach {inst status} $::balance_locked { $inst setPlacementStatus $status }
        unset ::balance_locked
    }
    global_route -end_incremental
    detailed_route {*}$::env(ECO_ROUTE_ARGS)
    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    set violations [check_placement -verbose]
    if {$violations ne "" && $violations != 0} {
        utl::error FLW 817 "$violations placement violations after the clock balance"
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_1_fill.spef
    read_spef $::env(RESULTS_DIR)/6_1_fill.spef
}

# the pads and leaves of the symbol branches given the masters in symbol_pads and symbol_leaf_cells
# where they stand; the nets on their pins lose their wires, so that the router joins the new pins
proc balance_trim_apply {} {
    set block [ord::get_db_block]
    set cells {}
    set branch 0
    foreach pads $::symbol_pads {
        set number 0
        foreach master $pads {
            set inst [$block findInst symbol_clock_pad_${branch}_$number]
            if {$inst eq "NULL"} { utl::error FLW 818 "no pad symbol_clock_pad_${branch}_$number" }
            lappend cells $inst $master
            incr number
        }
        incr branch
    }
    set number 0
    foreach master $::symbol_leaf_cells {
        set inst [$block findInst symbol_clock_leaf_${number}_0]
        if {$inst eq "NULL"} { utl::error FLW 825 "no leaf symbol_clock_leaf_${number}_0" }
        lappend cells $inst $master
        incr number
    }
    set nets {}
    foreach {inst master} $cells {
        if {[[$inst getMaster] getName] eq $master} continue
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
            utl::error FLW 819 "[$inst getName] cannot take $master"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 820 "clock balance trim: pads [join [lmap pads $::symbol_pads { join $pads { } }] { / }], leaves [join $::symbol_leaf_cells { }], [llength [lsort -unique $nets]] nets routed again"
}

# the present branches for flow/clock_balance.py: each branch's tap, the spacing between tap and first
# pad and the pads' masters; each leaf's master, branch and count of symbol port registers; and the
# leaf of each register's clock pin. Returns the pads' and the leaves' masters.
proc balance_branches {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $path w]
    set all_pads {}
    set trunks {}
    foreach tap $::symbol_taps number [lsearch -all $::symbol_taps *] {
        set tap_inst [$block findInst [lindex $tap 0]]
        if {$tap_inst eq "NULL"} { utl::error FLW 828 "no tap [lindex $tap 0]" }
        set masters {}
        set net [[$tap_inst findITerm [lindex $tap 1]] getNet]
        set spacing 0.0
        for {set pad 0} {[set inst [$block findInst symbol_clock_pad_${number}_$pad]] ne "NULL"} {incr pad} {
            lappend masters [[$inst getMaster] getName]
            if {$pad == 0} {
                lassign [$tap_inst getLocation] tap_x tap_y
                lassign [$inst getLocation] pad_x pad_y
                set spacing [expr {hypot($pad_x - $tap_x, $pad_y - $tap_y) / $dbu}]
            }
            set net [[balance_pin $inst out] getNet]
        }
        puts $channel "branch $number [lindex $tap 0] [format %.1f $spacing] [join $masters { }]"
        lappend all_pads $masters
        dict set trunks [$net getName] $number
    }
    set leaves {}
    for {set leaf 0} {[set inst [$block findInst symbol_clock_leaf_${leaf}_0]] ne "NULL"} {incr leaf} {
        set input [[balance_pin $inst in] getNet]
        if {$input eq "NULL" || ![dict exists $trunks [$input getName]]} {
            utl::error FLW 829 "leaf [$inst getName] hangs on no symbol branch"
        }
        set registers 0
        foreach iterm [[[balance_pin $inst out] getNet] getITerms] {
            if {![$iterm isInputSignal] || [string match {spare_*} [[$iterm getInst] getName]]} continue
            puts $channel "member [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $leaf"
            incr registers
        }
        puts $channel "leaf $leaf [[$inst getMaster] getName] [dict get $trunks [$input getName]] $registers"
        lappend leaves [[$inst getMaster] getName]
    }
    close $channel
    if {[llength $leaves] == 0} { utl::error FLW 824 "the symbol branches have no leaves" }
    return [list $all_pads $leaves]
}

# pads and leaves as one string, in the form of the list of measured cells
proc balance_cells {pads leaves} {
    return "[join [lmap branch $pads { join $branch , }] {;}] [join $leaves ,]"
}

proc balance_libs {} {
    set libs {}
    foreach corner_libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
        lappend libs [lindex $corner_libs 0]
    }
    return $libs
}

proc balance_trim_plan {tag} {
    global balance_dir balance_script_dir
    set present [balance_branches $balance_dir/${tag}_branches.txt]
    lassign $present pads leaves
    # cells already measured are not tried again
    set measured [open $balance_dir/measured.txt a]
    puts $measured [balance_cells $pads $leaves]
    close $measured
    set report [exec python3 $balance_script_dir/clock_balance.py trim $balance_dir/${tag}_slow.txt \
        $balance_dir/${tag}_fast.txt {*}[balance_libs] $::env(FRONT_END_EDGE_SLOW) $::env(FRONT_END_EDGE_FAST) \
        $balance_dir/${tag}_plan.tcl $balance_dir/${tag}_branches.txt $balance_dir/measured.txt]
    puts $report
    uplevel #0 [list source $balance_dir/${tag}_plan.tcl]
    return $present
}

# the trunk's inverters: the tree's mean is measured at both corners for each choice of their masters
# on the routed wires (flow/clock_trunk.tcl, one corner a session), and the choice is built whose
# means lie nearest the edge at both corners, the slow one's distance scaled by the edge's ratio of
# the corners. The trunk's delay is shared by every sink, so the skew stays as it is. The fast corner
# alone was not enough: the trunk's delay scales by about 2.5 between the corners where the edge
# scales by 2.3, so a choice at the fast edge left the symbol port registers 0.011 ns early at the
# slow corner and 0.010 ns late at the fast one, which no cells of their branch could mend. The root
# delay below can only add delay, and its smallest cell adds about 0.03 ns at the fast corner.
set ::balance_trunk_masters {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

proc balance_trunk_apply {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $::balance_trunk_names master $::balance_trunk_choice {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq $master} continue
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
            utl::error FLW 844 "$name cannot take $master"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

proc balance_trunk {} {
    global balance_dir balance_script_dir
    set odb $balance_dir/trunk.odb
    write_db $odb
    set edge [dict create slow $::env(FRONT_END_EDGE_SLOW) fast $::env(FRONT_END_EDGE_FAST)]
    set means [dict create]
    foreach corner {slow fast} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
        set ::env(ARRIVALS_ODB) $odb
        set ::env(ARRIVALS_LIBS) $libs
        set ::env(ARRIVALS_SDC) [file join $balance_script_dir .. constraints func.sdc]
        set ::env(ARRIVALS_SPEF) $::env(RESULTS_DIR)/6_1_fill.spef
        set ::env(ARRIVALS_OUT) $balance_dir/trunk_$corner.txt
        set ::env(TRUNK_MASTERS) $::balance_trunk_masters
        exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
            $balance_script_dir/clock_trunk.tcl > $balance_dir/trunk_$corner.log 2>@1
        set names {}
        set present {}
        set channel [open $balance_dir/trunk_$corner.txt]
        while {[gets $channel line] >= 0} {
            switch -- [lindex $line 0] {
                trunk { set names [lrange $line 1 end] }
                present { set present [lrange $line 1 end-1]; dict set means $corner present [lindex $line end] }
                choice { dict set means $corner [lrange $line 1 end-1] [lindex $line end] }
                default { utl::error FLW 845 "unread line in trunk_$corner.txt: $line" }
            }
        }
        close $channel
        if {[llength $names] == 0 || [llength $present] != [llength $names] || [dict size [dict get $means $corner]] < 2} {
            utl::error FLW 846 "trunk_$corner.txt holds no trunk or no choice"
        }
    }
    file delete $odb
    # within 0.008 ns of the fast edge first, where the goal judges the tree's mean, then nearest the
    # edge at both corners in steps of 2 ps, then fewest changes. The nearest at both corners left
    # the mean 0.011 ns late at the fast corner where another choice gave 0.003 ns early, and the
    # symbol registers' two branches now take up the slow corner.
    set scale [expr {[dict get $edge fast] / [dict get $edge slow]}]
    set best {}
    dict for {choice fast} [dict get $means fast] {
        if {$choice eq "present"} continue
        if {![dict exists $means slow $choice]} { utl::error FLW 848 "no slow mean for the trunk [join $choice { }]" }
        set slow [dict get $means slow $choice]
        set changes 0
        foreach old $present new $choice { if {$old ne $new} { incr changes } }
        set error [expr {max(abs($fast - [dict get $edge fast]), abs($slow - [dict get $edge slow]) * $scale)}]
        set key [list [expr {abs($fast - [dict get $edge fast]) > 0.008}] [expr {int($error / 0.002)}] $changes]
        set better [expr {$best eq ""}]
        if {!$better} {
            foreach this $key that [lindex $best 0] {
                if {$this != $that} {
                    set better [expr {$this < $that}]
                    break
                }
            }
        }
        if {$better} {
            set best [list $key $choice $slow $fast]
        }
    }
    lassign $best key choice slow fast
    utl::info FLW 847 "clock trunk [join $names { }]: [join $present { }] give the tree's mean [format %.3f [dict get $means slow present]] / [format %.3f [dict get $means fast present]] ns, [join $choice { }] [format %.3f $slow] / [format %.3f $fast] ns, against the edge of [dict get $edge slow] / [dict get $edge fast] ns"
    if {$choice ne $present} {
        set ::balance_trunk_names $names
        set ::balance_trunk_choice $choice
        balance_route balance_trunk_apply
    }
}

# SRAM clock pins within the skew target first, where a product sets one (flow/clock_skew.tcl)
if {[info exists ::env(CLOCK_SKEW_TARGET)] && $::env(CLOCK_SKEW_TARGET) ne ""} {
    source [file join $::balance_script_dir clock_skew.tcl]
}
balance_trunk

# first balance from the routed tree, then the cells chosen once more from the routed branches, whose
# taps and shares stay. More rounds did not converge: a branch's fast-to-slow ratio follows the tree
# near its leaves (about 0.44), where the edge's is 0.435, so a round moves the error between the
# corners.
balance_measure routed
balance_plan routed plan
balance_build routed
balance_route
balance_measure balanced
set present_root [join $::clock_root_cells ,]
set present_pads [balance_cells $::symbol_pads {}]
balance_branches $::balance_dir/balanced_branches.txt
balance_plan balanced adjust $present_root $::balance_dir/balanced_branches.txt
# a rebuilt branch lands up to 0.1 ns from the model, so pads that already meet the goal stay for
# the trim
if {[join $::clock_root_cells ,] ne $present_root
    || ($::balance_symbols_error > 0.010 && [balance_cells $::symbol_pads {}] ne $present_pads)} {
    balance_remove
    balance_build balanced
    balance_route
}

# trim rounds: the routed branches stay where they are and their pads and leaves take other cells,
# chosen from the measured arrival of the symbol port registers. A rebuilt branch moved them by up to
# 0.06 ns from the model (runs 24 to 27); a cell changed in place moves them by about its Liberty
# delay, so a round changes two cells at most, and never returns to cells already measured. The
# pads alone move both corners in the tree's ratio, so each leaf's size is chosen with them. The best
# measured cells are kept.
set ::balance_trim_rounds 6
file delete $::balance_dir/measured.txt
set ::balance_trim_tolerance 0.004
set best_error {}
set best_cells {}
for {set round 1} {1} {incr round} {
    balance_measure trim$round
    set present [balance_trim_plan trim$round]
    utl::info FLW 822 "clock balance trim round $round: measured error [format %.4f $::balance_measured_error] ns with pads [join [lmap pads [lindex $present 0] { join $pads { } }] { / }], leaves [join [lindex $present 1] { }]"
    if {$best_error eq "" || $::balance_measured_error < $best_error} {
        set best_error $::balance_measured_error
        set best_cells $present
    }
    if {$::balance_measured_error <= $::balance_trim_tolerance
        || [balance_cells $::symbol_pads $::symbol_leaf_cells] eq [balance_cells {*}$present]
        || $round > $::balance_trim_rounds} {
        break
    }
    balance_route balance_trim_apply
}
if {[balance_cells {*}$present] ne [balance_cells {*}$best_cells]} {
    lassign $best_cells ::symbol_pads ::symbol_leaf_cells
    balance_route balance_trim_apply
    utl::info FLW 823 "clock balance trim: cells of the best round restored, measured error [format %.4f $best_error] ns"
}

# port budgets count from the balanced tree
set ::clock_tree_built 1
read_sdc [file join $::balance_script_dir .. constraints func.sdc]
