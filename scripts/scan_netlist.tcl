source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SCAN_DB)

# Tap, filler and other physical cells have no function, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
