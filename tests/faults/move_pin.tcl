lassign $argv def pin side
if {$side ni {west east south north}} {
    puts stderr "usage: tclsh move_pin.tcl DEF PIN west|east|south|north"
    exit 2
}

set channel [open $def]
set text [read $channel]
close $channel

if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    puts stderr "move_pin: no die area in $def"
    exit 1
}

# the pin's location, kept at the same depth from its new edge
set name [string map {[ \\[ ] \\] . \\.} $pin]
set pattern "\n(\\s*- $name \\+ NET \[^;\]*?\\+ (FIXED|PLACED) \\( )(-?\\d+) (-?\\d+)( \\) \\w+ ;)"
if {![regexp -indices $pattern $text match]} {
    puts stderr "move_pin: $pin is not placed in $def"
    exit 1
}
regexp $pattern $text -> head status x y tail
set depth [expr {min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y)}]
switch $side {
    west { set x [expr {$x0 + $depth}] }
    east { set x [expr {$x1 - $depth}] }
    south { set y [expr {$y0 + $depth}] }
    north { set y [expr {$y1 - $depth}] }
}
set text [string replace $text {*}$match "\n$head$x $y$tail"]

set channel [open $def.new w]
puts -nonewline $channel $text
close $channel
file rename -force $def.new $def
puts "$pin moved to the $side edge at ($x $y)"
