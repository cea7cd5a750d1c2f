source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/3_1_global_place.odb
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 10 -cap_margin 10

# TIMING REPAIR
# Setup is repaired at the slow corner with the aging derate, which is what sign-off judges. The
# passes are bounded, because the worst paths are logic depth that only the RTL can remove.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_passes 500

# DETAILED PLACEMENT
legalise
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
set reports $::env(REPORTS_DIR)
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area

write_db $::env(RESULTS_DIR)/3_2_place.odb
