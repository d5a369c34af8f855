lassign $argv netlist chains plusargs_file
if {$plusargs_file eq ""} {
    puts stderr "usage: tclsh chain_lengths.tcl NETLIST CHAINS PLUSARGS_FILE"
    exit 2
}

proc fail {message} {
    puts stderr "chain_lengths: $message"
    exit 1
}

set channel [open $netlist]
set text [read $channel]
close $channel

# top module
set start [string first "module tmcc_top " $text]
if {$start < 0} { fail "no module tmcc_top in $netlist" }
set finish [string first "endmodule" $text $start]
if {$finish < 0} { fail "tmcc_top has no end in $netlist" }
set body [string range $text $start [expr {$finish - 1}]]

# loads that a chain can pass through, by net
set loads [dict create]
set pins_of [dict create]
set scan_flops {}
set spare_flops {}
set instances 0

foreach statement [split $body ";"] {
    set statement [string trim $statement]

    # scan outputs, which a cell may drive without an assignment
    if {[regexp {^output\s+(?:\[(\d+):(\d+)\]\s+)?(scan_out)$} $statement -> high low port]} {
        if {$high eq ""} {
            dict lappend loads $port [list port $port]
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict lappend loads "$port\[$bit\]" [list port "$port\[$bit\]"]
            }
        }
        continue
    }
    if {$statement eq "" || [regexp {^(module|input|output|wire)\s} $statement]} continue

    # port assignments
    if {[string match "assign *" $statement]} {
        if {![regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
            fail "unread statement: $statement"
        }
        dict lappend loads $source [list port $target]
        continue
    }

    # cell instances
    set open [string first "(" $statement]
    set head [string trim [string range $statement 0 [expr {$open - 1}]]]
    if {$open < 0 || ![regexp {^(sg13g2_\w+|RM_\w+)\s+(\S+)$} $head -> cell name]} {
        fail "unread statement: [string range $statement 0 80]"
    }
    incr instances
    if {[string match {sg13g2_sdf*} $cell]} {
        lappend scan_flops $name
    } elseif {![regexp {^sg13g2_(buf|dlygate|inv)} $cell]} {
        continue
    }
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} [string range $statement $open end]] {
        dict set pins $pin [string trim $net]
    }
    dict set pins_of $name $pins
    if {[dict exists $pins SCD]} {
        dict lappend loads [dict get $pins SCD] [list scan $name]
    } elseif {[dict exists $pins Y]} {
        dict lappend loads [dict get $pins A] [list inverter $name]
    } elseif {[dict exists $pins A]} {
        dict lappend loads [dict get $pins A] [list buffer $name]
    }
}
if {$instances == 0} { fail "no cells in $netlist" }

# next scan inputs or ports on a net, seen through buffers, delay cells and inverters
# timing repair may split a chain net with a pair of inverters, so the count of inverters on the
# way decides whether a scan input continues the chain or would invert it
proc chain_loads {net {inverted 0}} {
    global loads pins_of
    set found {}
    if {![dict exists $loads $net]} { return $found }
    foreach load [dict get $loads $net] {
        lassign $load kind name
        if {$kind eq "buffer"} {
            lappend found {*}[chain_loads [dict get [dict get $pins_of $name] X] $inverted]
        } elseif {$kind eq "inverter"} {
            lappend found {*}[chain_loads [dict get [dict get $pins_of $name] Y] [expr {!$inverted}]]
        } elseif {$inverted} {
            lappend found [list inverted $name]
        } else {
            lappend found $load
        }
    }
    return $found
}

# trace each chain from its input port
set on_chain [dict create]
set output [open $plusargs_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set last ""
    while {1} {
        set next [chain_loads $net]
        if {[llength $next] == 0} {
            fail "chain $chain stops at net $net after $length flops"
        }
        if {[llength $next] > 1} {
            fail "chain $chain branches at net $net after $length flops"
        }
        lassign [lindex $next 0] kind name
        if {$kind eq "inverted"} {
            fail "chain $chain reaches $name inverted after $length flops"
        }
        if {$kind eq "port"} break
        if {[dict exists $on_chain $name]} {
            fail "chain $chain meets $name a second time"
        }
        dict set on_chain $name $chain
        set last $name
        incr length
        if {![dict exists [dict get $pins_of $name] Q]} {
            fail "chain $chain stops at $name, whose Q is open"
        }
        set net [dict get [dict get $pins_of $name] Q]
    }

    # a chain that reaches another chain's output is left to the simulation to fail
    set last [string trimleft $last "\\"]
    if {$name ne "scan_out\[$chain\]"} {
        puts "chain $chain: $length flops from scan_in\[$chain\] to $name, last $last"
    } else {
        puts "chain $chain: $length flops, last $last"
    }
    puts $output "+length_$chain=$length"
}
close $output

# every scan flop lies on a chain, but free spares, whose scan enable is still tied
set loose {}
foreach name $scan_flops {
    if {[dict exists $on_chain $name]} continue
    set enable [expr {[dict exists $pins_of $name SCE] ? [dict get $pins_of $name SCE] : ""}]
    if {[string match {spare_*} $name] && [string match {spare_c*_low_*} $enable]} {
        lappend spare_flops $name
        continue
    }
    lappend loose $name
}
if {[llength $loose] > 0} {
    fail "[llength $loose] of [llength $scan_flops] scan flops lie on no chain, among them [lindex $loose 0]"
}
puts "[expr {[llength $scan_flops] - [llength $spare_flops]}] scan flops, all on the $chains chains, and [llength $spare_flops] free spare flops outside them"
