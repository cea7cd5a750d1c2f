source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/eco_common.tcl
load_stage $::env(RESULTS_DIR)/4_2_hold.odb
set reports $::env(REPORTS_DIR)

# ROUTING LAYERS
# Signals route on M2 to M7, with M1 left to the cell pins, and M8 and M9 carry only the grid.
# The global router gives the clock range only to clock nets that reach no register clock
# pin, which are the nets above the leaf buffers. The leaf nets take the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7

# LAYER ADJUSTMENTS
# M2 gives up half its tracks to the rails and the cells' pin access, and M3 to M5 keep a fifth
# or more for pin access and the grid's via stacks. M6 and M7 carry no cell pins, and the tree's
# double-spacing rule is dropped below, so they keep a tenth besides the straps that the router
# counts itself. With a fifth there, 30 overflow iterations after the clock tree left 310 of
# overflow, 276 of it on M6 and M7 around the north pair (runs/09_copies_north_south.rst).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

# GLOBAL ROUTE
# The tree builder gives its upper nets a double-spacing rule. On overflow the router drops that
# rule net by net and starts its overflow iterations again each time, which kept the first pass's
# route going for over 40 minutes, so the rules are dropped here. The detailed router still keeps
# the tree's nets on M6 and M7. With the copies north and south of the channel, the global route
# of the placement without the timing-driven passes ended with no overflow after 11 iterations in
# 6.6 minutes (runs/09_copies_north_south.rst). Overflow that is left after the iterations is
# written to the congestion report, and the routing stage refuses to start on it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
file delete -force $reports/5_1_congestion.rpt

# The detailed router's access points are found first, so that each guide starts where its pin
# can be reached. On this placement the detailed router's first two iterations on the global
# route alone then left 59,943 and 31,026 markers, against 115,269 and 77,876 without them after
# the routing stage's repair. That repair doubled them again, so the routing stage no longer
# repairs before the detailed route (runs/13_pin_access.rst, runs/14_route_without_repair.rst).
pin_access
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# DETOURS
# Signal nets whose guides on M2 and above run over twice their pins' half-perimeter plus 40 um.
proc detours {} {
    set count 0
    set extra 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set xs {}
        set ys {}
        foreach term [$net getITerms] { lassign [[$term getInst] getLocation] x y; lappend xs $x; lappend ys $y }
        foreach term [$net getBTerms] { set box [$term getBBox]; lappend xs [$box xMin]; lappend ys [$box yMin] }
        if {[llength $xs] < 2} continue
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set length 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] < 2} continue
            set box [$guide getBox]
            set length [expr {$length + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {$length > 2 * $hpwl + 40 * $dbu} {
            incr count
            set extra [expr {$extra + double($length - $hpwl) / $dbu}]
        }
    }
    return [format "%d nets with detours, %.0f um over their half-perimeters" $count $extra]
}
puts "GRT after the first global route: [detours]"

# ROUTED PARASITICS
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# REPAIR ON THE GLOBAL ROUTE
# The first clean route, unrepaired here, read -72.9 ps of setup, -32.1 to -43.8 ps of hold and
# 1,345 slew violations at SS after extraction, 26 ps of setup worse than this stage's estimate
# (runs/16_fence_spread.rst). The routing stage's repair of runs/13 legalised with every cell
# free, moved 13,177 cells and doubled the detailed router's markers; here only new and resized
# cells move (the fences were removed at the tree stage), and the changed nets are routed again
# incrementally. The margins cover the estimate's error: 30 ps of setup, 20 ps of hold at this
# corner and a fifth of each slew and capacitance limit.
report_worst_slack -max
report_worst_slack -min
set before [cell_snapshot [ord::get_db_block]]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_iterations 300
repair_timing -hold -hold_margin 20 -max_buffer_percent 5
legalise_new_cells $before
global_route -end_incremental -allow_congestion
puts "GRT after the incremental route: [detours]"

# GLOBAL ROUTE AGAIN
# The incremental route puts each changed net into the capacity that the others left. On the
# tree of runs/19_tree_trunk.rst it sent 65 nets around full spots, up to 214 um more than their
# half-perimeter of 23 um (7,256 um in all), and one of them, the output of the local unit's
# SDFHx1 register in_flit[41], then carried 28.1 fF with a 365 ps transition: setup went from
# within the repair's margin to -290.3 ps. The whole block is therefore routed globally once
# more, which spreads the changed nets with the rest; overflow left after it goes to the report
# that the routing stage reads. This route weighs each layer's resistance when it assigns layers:
# on run C's database it took setup from -20.4 to +5.2 ps at SS and the pins over the slew limit
# from 449 to 346, where -critical_nets_percentage 10 changed nothing (runs/20_scan_hold_margin.rst).
global_route -allow_congestion -congestion_iterations 30 -resistance_aware -congestion_report_file $reports/5_1_congestion.rpt -verbose
puts "GRT after the second global route: [detours]"
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF states no antenna rules, so check_antennas is the whole step.
check_antennas -report_file $reports/5_1_antennas.rpt

# REPORTS
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt
report_design_area

write_db $::env(RESULTS_DIR)/5_1_grt.odb
