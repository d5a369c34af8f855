# the placed netlist without the scan outputs, which the RTL ties low
read_db $::env(EQ_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQ_NETLIST)
