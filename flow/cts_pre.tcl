# the symbol port registers at the latency that the front end's tree is balanced to
# the front end hands symbols across without a FIFO, and the chip's tree takes the clk pin with the
# block's release 1.1 latency (1.588 ns slow). The gated tree came out later than that, so these
# pins are built earlier than the rest by the difference.
set symbol_clock_pins {}
foreach register [get_fanout -from [get_ports {sym_valid sym_i* sym_q*}] -endpoints_only -only_cells] {
    if {[get_full_name $register] eq ""} continue
    foreach pin [get_pins -of_objects $register -filter "is_clock"] { lappend symbol_clock_pins $pin }
}
# the spare flops of the cluster at the symbol pins (spare_c00) join them, for a change to the port
foreach pin [get_pins -quiet spare_c00_flop_*/CLK] { lappend symbol_clock_pins $pin }
set_clock_latency -0.06 $symbol_clock_pins
utl::info FLW 991 "[llength $symbol_clock_pins] symbol port register clock pins built 0.06 ns ahead of the tree"
