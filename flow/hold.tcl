source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(RESULTS_DIR)/4_1_cts.odb
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# SRAM CLOCK ARRIVAL
# How far each SRAM's clock leads the registers that launch into it, at this corner.
set noc_clock_pins {}
foreach pin [all_registers -clock clk_noc -clock_pins] { dict set noc_clock_pins [get_full_name $pin] 1 }
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *] {
    set launch {}
    foreach start [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only -flat] {
        if {[dict exists $noc_clock_pins [get_full_name $start]]} { lappend launch [get_property $start arrival_max_rise] }
    }
    set clock [get_property [lindex [get_pins -of_objects $sram -filter "is_clock == 1"] 0] arrival_max_rise]
    puts [format "HOLD %s clock %.1f ps, ahead of its %d launching registers by %.1f ps" [get_full_name $sram] \
        $clock [llength $launch] [expr {[tcl::mathop::+ 0.0 {*}$launch] / [llength $launch] - $clock}]]
}

# HOLD REPAIR
# The fast corner has the least hold slack. Setup at the slow corner is reported again after
# global routing, on its parasitics.
report_worst_slack -min
report_tns -min
repair_timing -hold -max_buffer_percent 10

# LEGALISATION
# Only the hold buffers are placed.
detailed_placement -incremental -max_displacement {80 80}
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_2_hold.rpt
report_clock_latency > $reports/4_2_hold_latency.rpt
report_design_area

write_db $::env(RESULTS_DIR)/4_2_hold.odb
