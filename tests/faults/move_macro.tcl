lassign $argv def instance dx dy turn
if {$dy eq "" || $turn ni {"" turn}} {
    puts stderr "usage: tclsh move_macro.tcl DEF INSTANCE DX_UM DY_UM ?turn?"
    exit 2
}

set channel [open $def]
set text [read $channel]
close $channel

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
    puts stderr "move_macro: no units in $def"
    exit 1
}

# component line of the instance
set pattern "\n(\\s*- [string map {. \\. [ \\[ ] \\] $ \\$} $instance] \\S+ \\+ (FIXED|PLACED) \\( )(-?\\d+) (-?\\d+) \\) (\\w+) ;"
if {![regexp -indices $pattern $text match]} {
    puts stderr "move_macro: $instance is not placed in $def"
    exit 1
}
regexp $pattern $text -> head status old_x old_y old
set x [expr {$old_x + round($dx * $dbu)}]
set y [expr {$old_y + round($dy * $dbu)}]
# a half turn keeps the outline of the macro, so only its pins change side
set orientation $old
if {$turn ne ""} {
    set orientation [dict get {N S S N E W W E FN FS FS FN FE FW FW FE} $old]
}
set text [string replace $text {*}$match "\n$head$x $y ) $orientation ;"]

set channel [open $def.new w]
puts -nonewline $channel $text
close $channel
file rename -force $def.new $def
puts "$instance at ($x $y) $orientation, was at ($old_x $old_y) $old"
