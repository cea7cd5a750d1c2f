source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/3_2_place.odb

# REPAIR ON THE LEGAL PLACEMENT
# The legalisation after timing repair undoes much of what the repair won (-286 ps from +1 ps on
# the first placement with front entries), because the repair's new and resized cells overlap
# where the copies are dense. Each round repairs setup on the legal placement and legalises
# again. The changes, and so the damage, shrink from round to round.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 10 -max_passes 500
    legalise
    estimate_parasitics -placement
    puts "REPAIR round $round"
    report_wns
    report_tns
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_3_repair_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/3_3_repair_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_repair_electrical.rpt
report_design_area

write_db $::env(RESULTS_DIR)/3_3_repair.odb
