source $::env(FLOW_DIR)/setup.tcl
source scripts/port_timing.tcl
set views $::env(VIEWS_DIR)

# DATABASE AND PARASITICS
read_db $::env(VIEWS_ODB)
read_parasitics $views/gaillardia_rtr.spef

# FUNCTIONAL CONSTRAINTS
# The handed-off SDC is read back as the model was written: without its driving cells, and with
# no warning allowed.
set ::clock_tree_built 1
proc set_driving_cell {args} {}
utl::teeStringBegin
read_sdc $views/gaillardia_rtr_func.sdc
set output [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $output warning]} { error "VIEWS FAIL gaillardia_rtr_func.sdc: $warning" }
puts "VIEWS gaillardia_rtr_func.sdc reads back without warnings"

# BLOCK TIMING
# The model holds no uncertainty and no pessimism removal, so both are taken out here.
set_clock_uncertainty 0 [all_clocks]
set sta_crpr_enabled 0
set handle [open $views/check/block_ports.tsv w]
foreach row [port_timing] { puts $handle [join $row \t] }
close $handle
puts "VIEWS block port timing written"
