# read registers at the macro pins
# the read data of every macro is registered at once, so each register that A_DOUT drives is
# moved in front of its pin, into the soft keep-out on the pin side, before legalisation.
# a buffer that placement put between pin and register is taken out first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(4.0 * $dbu)}]
set moved 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    foreach iterm [$macro getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set buffer [$load getInst]
            if {![string match {sg13g2_buf_*} [[$buffer getMaster] getName]]} continue
            set inner [[$buffer findITerm X] getNet]
            set inner_loads [$inner getITerms]
            if {[llength $inner_loads] != 2} continue
            foreach inner_load $inner_loads {
                if {[$inner_load getInst] ne $buffer} { set register_pin $inner_load }
            }
            if {[[$register_pin getMTerm] getName] ne "D"} continue
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $inner
            $register_pin connect $net
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match {sg13g2_sdf*} [[$register getMaster] getName]]} continue
            set width [[$register getMaster] getWidth]
            set height [[$register getMaster] getHeight]
            switch $orientation {
                R0 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $gap - $height}] }
                MX { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $gap}] }
                R90 { set x [expr {[$box xMax] + $gap}]; set y [expr {$pin_y - $height / 2}] }
                R270 { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$pin_y - $height / 2}] }
                default { utl::error FLW 941 "[$macro getName] has an unplanned orientation $orientation" }
            }
            $register setLocation $x $y
            $register setPlacementStatus PLACED
            incr moved
        }
    }
}
utl::info FLW 942 "$moved read registers moved to their macro pins"
