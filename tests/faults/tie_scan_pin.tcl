read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# first scan flop of the glob
set flop ""
foreach inst [$block getInsts] {
    if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]] && [string match $::env(FAULT_INSTANCE) [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    utl::error FLW 881 "no scan flop matches $::env(FAULT_INSTANCE)"
}
set pin [$flop findITerm $::env(FAULT_PIN)]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 882 "[$flop getName] has no connected $::env(FAULT_PIN)"
}

# the low output of a tie cell already in the design, away from the ports
set low ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set low $net
        break
    }
}
if {$low eq ""} {
    utl::error FLW 883 "no tie-low net in the design"
}

set old [[$pin getNet] getName]
$pin disconnect
$pin connect $low
puts "[$flop getName]/$::env(FAULT_PIN) moved from net $old to the tie-low net [$low getName]"
write_db $::env(FAULT_DB)
