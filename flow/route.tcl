source $::env(FLOW_DIR)/setup.tcl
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

# ROUTING CHECKS
# The router's last report holds one entry for each marker that it could not clear. A missing
# report is said as such, not counted as zero.
if {[file exists $reports/5_2_route_drc.rpt]} {
    set handle [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "ROUTE $markers violations after detailed routing"
} else {
    puts "ROUTE the router wrote no marker report ($reports/5_2_route_drc.rpt)"
}
check_antennas -report_file $reports/5_2_antennas.rpt

# FILL
# Plain fillers only, because decaps placed after routing can break spacing to the wires on M1.
# The legaliser fills each threshold-voltage implant with fillers of its own, so all three are named.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $::env(RESULTS_DIR)/5_2_route.odb
