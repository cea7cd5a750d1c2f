source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/3_3_repair.odb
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
report_wns
report_tns
report_checks -path_delay max -group_path_count 30 -format end > $reports/3_3_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $reports/3_3_paths.rpt
foreach path [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack] {
    puts [format "PATH %8.1f %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# COMPARE TO STALL
# The one-cycle path from the compare through the stall into both copies and the clock-gate enables.
report_checks -path_delay max -through [get_nets stall] -fields {fanout cap slew} -digits 1 > $reports/3_3_stall.rpt
report_checks -path_delay max -through [get_nets stall] -group_path_count 10 -format end >> $reports/3_3_stall.rpt
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*" *]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
report_checks -path_delay max -to $enables -group_path_count 10 -format end > $reports/3_3_clock_gates.rpt
