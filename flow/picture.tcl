foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# spare clusters, when asked for, as boxes on TopMetal2, which the block leaves free
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set margin [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster [$inst getBBox] }
    }
    if {[dict size $clusters] == 0} {
        utl::error FLW 951 "no spare cells in $::env(PICTURE_DEF)"
    }
    dict for {cluster boxes} $clusters {
        set box [lindex $boxes 0]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach box $boxes {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }
}

# cells, macros, pins and keep-outs, without the supply straps that would cover them
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set hidden {TopMetal1 TopVia1 Metal5 Metal1}
# the routing is left out where the spare clusters are marked, so that the boxes show
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    lappend hidden Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
