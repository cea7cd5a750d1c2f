source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/5_1_grt.odb
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
# Twenty iterations bound the run's time; the markers left after them are counted below.
set start [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 \
    -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
puts [format "ROUTE detailed routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# ROUTING CHECKS
# The router's last report holds one entry for each marker that it could not clear.
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set handle [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "ROUTE $markers violations after detailed routing"
check_antennas -report_file $reports/5_2_antennas.rpt

# FILL
# Plain fillers only, because decaps placed after routing can break spacing to the wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
report_design_area

write_db $::env(RESULTS_DIR)/5_2_route.odb
