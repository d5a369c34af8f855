read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(FAULT_CELL)]
if {$inst eq "NULL"} {
    utl::error FLW 886 "no spare cell $::env(FAULT_CELL)"
}
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $inst
puts "$::env(FAULT_CELL) removed"
write_db $::env(FAULT_DB)
