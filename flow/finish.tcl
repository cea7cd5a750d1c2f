source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/5_4_flops.odb
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# FINAL DATABASE
global_connect
write_db $results/6_final.odb

# DEF AND NETLIST
# The keep-out's routing obstruction stays in the database. It is left out of the DEF, which
# is streamed to GDS, and taps and fillers are left out of the netlist.
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $results/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $results/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# TIMING
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/6_final_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_latency > $reports/6_final_latency.rpt
report_design_area
write_sdc $results/6_final.sdc
