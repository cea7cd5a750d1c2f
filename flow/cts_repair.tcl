source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/4_1_cts_tree.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUDGETS
# The port delays count from the mean register arrival, so the constraints are read again
# over the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Legalisation after the placement stage's repair stretched many nets past the 90 ps limit,
# and the scan enable is timed from here on.
repair_design -slew_margin 10 -cap_margin 10

# TIMING REPAIR
# Setup is repaired at the aged slow corner, with bounded passes because the worst paths are
# logic depth. Hold is repaired at this corner here and at the fast corner in the next stage.
repair_timing -setup -repair_tns 5 -max_iterations 200
repair_timing -hold -max_buffer_percent 10
detailed_placement -max_displacement {80 80}

# RECOVERY ROUNDS
# The legalisation of about 3,000 hold buffers (mostly on the scan paths) stretched nets, and
# setup fell from -31 to -169 ps with 914 pins over their limits on the first clock tree. Two
# rounds of electrical and setup repair on the legal placement win most of that back; hold is
# then repaired again at this corner.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 5 -max_iterations 200
    detailed_placement -max_displacement {80 80}
    estimate_parasitics -placement
    puts "CTS recovery round $round"
    report_wns
    report_tns
}
repair_timing -hold -max_buffer_percent 2
detailed_placement -max_displacement {80 80}
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_1_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_1_cts_electrical.rpt
report_design_area

write_db $::env(RESULTS_DIR)/4_1_cts.odb
