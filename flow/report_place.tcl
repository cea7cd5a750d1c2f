source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/3_2_place.odb
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# CELLS
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind other
    if {[$master isBlock]} { set kind macro } elseif {[$master getType] ne "CORE"} { set kind physical } \
    elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { set kind $vt }
    dict incr counts $kind
}
puts "REPORT instances [llength [$block getInsts]] by kind $counts"

# TIMING AT THE SLOW AGED CORNER
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -format end > $reports/3_3_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint > $reports/3_3_paths.rpt

# COMPARE TO STALL
# The paths from the compare registers and output banks through the stall to the clock-gate enables.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"]
set gate_enables [lsearch -all -inline -glob [lmap pin $gate_enables {get_full_name $pin}] */ENA]
if {[llength $gate_enables]} {
    report_checks -path_delay max -to [get_pins $gate_enables] -group_path_count 5 -fields {fanout cap slew} > $reports/3_3_clock_gates.rpt
}

# CONGESTION
# Global routing on M2 to M7 gives the overflow that placement leaves.
set_routing_layers -signal M2-M7 -clock M2-M7
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_report_file $reports/3_3_congestion.rpt -verbose
