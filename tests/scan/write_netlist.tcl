read_db $::env(SCAN_ODB)

# Fillers carry no logic and have no model.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
    }
}
write_verilog -remove_cells $fillers $::env(SCAN_NETLIST)
