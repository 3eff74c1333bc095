source flow/lookup_engine/libraries.tcl
read_db $::env(DATABASE)

# The chains drive scan_out in the layout, and the RTL ties it to zero, so the port is taken off
# this copy of the netlist as it is off the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# taps have no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST)
