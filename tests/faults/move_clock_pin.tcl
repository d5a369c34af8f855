lassign $argv def instance port
if {$instance eq ""} {
    puts stderr "usage: tclsh move_clock_pin.tcl DEF INSTANCE_GLOB ?CLOCK_PORT?"
    exit 2
}

set channel [open $def]
set text [read $channel]
close $channel

set nets [string first "\nNETS " $text]
if {$nets < 0} {
    puts stderr "move_clock_pin: no NETS section in $def"
    exit 1
}

# first flop of the glob whose clock pin sits on a net
set found ""
foreach {match name} [regexp -all -inline -indices -start $nets {\( (\S+) CLK \)} $text] {
    set flop [string map {\\ {}} [string range $text {*}$name]]
    if {[string match $instance $flop]} {
        set found $match
        break
    }
}
if {$found eq ""} {
    puts stderr "move_clock_pin: no clock pin of $instance in $def"
    exit 1
}
set terminal [string range $text {*}$found]
set text [string replace $text {*}$found ""]

# onto the port's own net, ahead of the root buffer, or left open
if {$port ne ""} {
    set root [string first "( PIN $port )" $text $nets]
    if {$root < 0} {
        puts stderr "move_clock_pin: no net of port $port in $def"
        exit 1
    }
    set end [expr {$root + [string length "( PIN $port )"]}]
    set text "[string range $text 0 [expr {$end - 1}]] $terminal[string range $text $end end]"
}

set channel [open $def.new w]
puts -nonewline $channel $text
close $channel
file rename -force $def.new $def
puts [expr {$port ne "" ? "$terminal moved onto the net of port $port" : "$terminal left open"}]
