# fillers go in before detailed routing, so that the router sees their metal and keeps clear of it
filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    utl::error FLW 972 "$violations placement violations after filling"
}
