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

# REPAIR ON THE GLOBAL ROUTE
# The global route's detours stretch nets that placement parasitics took for short. On the fixed
# RTL's route, 3,648 pins were over the slew limit (763 ps at worst) and setup was -253.8 ps,
# with hold -155.7 ps at this corner on scan inputs. Slew, capacitance, setup and hold are
# repaired on the global route's parasitics, and the nets of new, resized and moved cells are
# routed again incrementally, each time with an overflow report.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_2_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_iterations 300
repair_timing -hold -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_2_congestion_repair_timing.rpt
estimate_parasitics -global_routing
puts "ROUTE after repair on the global route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_repair_electrical.rpt
check_placement -verbose
foreach report [list $reports/5_2_congestion_repair_design.rpt $reports/5_2_congestion_repair_timing.rpt] {
    if {[set cells [congested_cells $report]]} { error "route: the incremental global route left $cells congested cells ($report)" }
}
write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb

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
