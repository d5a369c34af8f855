# mux-d scan flops in place of the plain ones
# SCD loops back to the flop's own Q until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master]} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name

    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [$output getNet]
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} { incr plain }
}
if {$plain > 0} {
    utl::error FLW 922 "$plain flops are still without scan"
}
utl::info FLW 923 "$swapped flops swapped to scan flops"

# placement leaves scan_en alone; its tree is built by location once the chains are stitched
$scan_enable setDoNotTouch 1
