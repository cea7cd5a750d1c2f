source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_common.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/5_1_grt.odb
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
# The router starts only from a global route without overflow: the first pass began with 20,395
# of overflow and two iterations took 90 minutes and 35 GB on 14 threads
# (runs/08_fences_at_half.rst). Each overflow report of the global route and of its incremental
# repairs below must be empty.
proc congested_cells {path} {
    if {![file exists $path]} { return 0 }
    set handle [open $path]
    set cells [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $cells
}
if {[set cells [congested_cells $reports/5_1_congestion.rpt]]} {
    error "route: global routing left $cells congested cells ($reports/5_1_congestion.rpt)"
}

# REPAIR
# Slew, capacitance, setup and hold are repaired with margins on the global route, where only
# new and resized cells move (flow/global_route.tcl). After the detailed route, the ECO stage
# only swaps threshold voltages, which changes no wire.

set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts [format "ROUTE detailed routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
# The routed database is kept before fill, so that a failure below costs no routing.
write_db $::env(RESULTS_DIR)/5_2_route_unfilled.odb

# ROUTING CHECKS AND FILL
check_route ROUTE $reports/5_2_route_drc.rpt $reports/5_2_antennas.rpt
fill_rows
report_design_area

write_db $::env(RESULTS_DIR)/5_2_route.odb
