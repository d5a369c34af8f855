foreach name {POWER_DEF POWER_SPEF POWER_LEFS POWER_LIBS POWER_SDC POWER_VCD POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SCAN POWER FAIL: $name is not set"
        exit 1
    }
}

# typical corner with the routed parasitics
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# scan shift clocks on the built tree
set ::clock_tree_built 1
source $::env(POWER_SDC)

# activity of the shift window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation -report_unannotated

# groups of the whole design
report_power -digits 4 > $::env(POWER_OUT)/power.rpt
report_power -format json -digits 6 > $::env(POWER_OUT)/power.json

# macros one by one
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
if {[llength $macros] == 0} {
    puts "SCAN POWER FAIL: no macro in $::env(POWER_DEF)"
    exit 1
}
report_power -digits 4 -instances $macros >> $::env(POWER_OUT)/power.rpt
report_power -format json -digits 6 -instances $macros > $::env(POWER_OUT)/macros.json
