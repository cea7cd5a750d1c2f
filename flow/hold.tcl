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

# SCAN INPUTS
# Repaired to zero here on the placement's parasitics, the routed block of run B read -29.3 ps
# of hold at FF, on scan inputs in u_switch_a (runs/19_tree_trunk.rst), while the global-route
# stage repairs hold at SS only. A margin of 15 ps for every endpoint took 4,786 buffers, 1,180
# of them on data paths and SRAM inputs, and the first global route then read -183.5 ps of setup
# at SS, against -31.4 ps in run B. So only the scan inputs keep the margin: a scan input whose
# hold slack here is under 15 ps gets a BUFx2 of RVT (about 12 ps at FF) in front of it, in up
# to two passes. A scan input starts no functional path, so these buffers cost no setup.
set si_buffers 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set short {}
    foreach pin [get_pins -hierarchical -filter "lib_pin_name == SI" *] {
        if {[get_property $pin slack_min] < 15.0} { lappend short $pin }
    }
    foreach pin $short {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name hold_si_$si_buffers -net_name hold_si_net_$si_buffers
        incr si_buffers
    }
    puts "HOLD pass $pass: [llength $short] scan inputs under 15 ps of hold slack, one buffer each"
    estimate_parasitics -placement
}

# LEGALISATION
# Only the hold buffers are placed. The incremental legaliser leaves a new cell that already
# stands on a free site as it is, in the orientation that the resizer gave it: in run C one hold
# buffer (hold51225) stayed R0 in a flipped row, so its supply pins lay on the other rails, and
# the project's IR check stopped on it after routing (runs/20_scan_hold_margin.rst). Every cell
# then takes the orientation of its row.
detailed_placement -incremental -max_displacement {80 80}
set rows {}
foreach row [[ord::get_db_block] getRows] { dict set rows [lindex [$row getOrigin] 1] [$row getOrient] }
set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![dict exists $rows [lindex [$inst getLocation] 1]]} continue
    set want [dict get {R0 {R0 R0 MY MY MX R0 R180 MY} MX {R0 MX MY R180 MX MX R180 R180}} [dict get $rows [lindex [$inst getLocation] 1]]]
    set orient [dict get $want [$inst getOrient]]
    if {$orient ne [$inst getOrient]} {
        # The database keeps the origin, not the lower-left corner, so the corner is set again.
        lassign [$inst getLocation] x y
        $inst setOrient $orient
        $inst setLocation $x $y
        incr flipped
    }
}
puts "HOLD $flipped cells turned to their row's orientation"
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_2_hold.rpt
report_clock_latency > $reports/4_2_hold_latency.rpt
report_design_area

write_db $::env(RESULTS_DIR)/4_2_hold.odb
