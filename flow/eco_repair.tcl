source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/route_common.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set lists $::env(ECO_LISTS)
set start [clock seconds]
proc stage_time {what} {
    puts [format "ECO REPAIR %s after %.1f min" $what [expr {([clock seconds] - $::start) / 60.0}]]
}

# NET SNAPSHOTS
# A net has changed when its pins changed, or when one of its cells was added, resized or moved.
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] { lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] }
    foreach term [$net getBTerms] { lappend pins [$term getName] }
    lsort $pins
}
proc net_snapshot {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
    }
    return $nets
}
proc changed_nets {block before_cells before_nets} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            dict set changed $name 1
            continue
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set cell [$inst getName]
            if {![dict exists $before_cells $cell] || [dict get $before_cells $cell] ne [cell_state $inst]} {
                dict set changed $name 1
                break
            }
        }
    }
    dict keys $changed
}

# REPAIR AND ROUTE ON THE ROUTED BLOCK
# One session at the aged slow corner on the routed database: the cells are changed, only new
# and changed cells move, the changed nets get a new global route, and the detailed router
# routes them while every other wire stays. The router's patches must be in the database read
# here: the first try read a database written after an extraction, which drops them, and the
# router then counted over a million markers on nets that the round had not touched
# (runs/18_eco_reroute.rst). The changes are chosen from the extracted checks of the round
# before (flow/eco_check.tcl), and timed in this session on global-route parasitics.
remove_fillers
set before_cells [cell_snapshot $block]
set before_nets [net_snapshot $block]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

# Cells are swapped in the database before the incremental global route starts: a cell
# replaced after that point stops the repair with EST-0104.
set masters {}
foreach inst [$block getInsts] { dict set masters [string map {\\ {}} [$inst getName]] $inst }
proc swap_listed {path pattern size} {
    set count 0
    if {![file exists $path]} { return 0 }
    foreach name [read_names $path] {
        if {![dict exists $::masters $name]} { error "eco_repair: no cell $name in the database" }
        set inst [dict get $::masters $name]
        if {![regexp $pattern [[$inst getMaster] getName] -> base vt]} continue
        set master [[ord::get_db] findMaster ${base}${size}_ASAP7_75t_$vt]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr count
    }
    return $count
}

# WEAK LAUNCH REGISTERS
# SDFHx1 drives a long net slowly: u_input_l.in_flit[41] took 128.5 ps with a 144 ps transition
# into the flit check tree of the local unit's SRAM write path. The scan flip-flops that launch a
# failing setup path at SS become SDFHx3, which has the same pins.
puts "ECO REPAIR [swap_listed $lists.flops {^(SDFH)x1_ASAP7_75t_(.+)$} x3] launch registers to SDFHx3"

# CLOCK TRANSITION
# repair_design leaves clock nets alone. A buffer of the tree that drives a register clock pin
# over 45 ps at TT (the limit is 50 ps there) becomes the next larger clock buffer.
puts "ECO REPAIR [swap_listed $lists.clock_drivers {^(BUF)x(?:8|10|12)f?_ASAP7_75t_(.+)$} x16f] clock buffers to BUFx16f"

# TIMING ON THE GLOBAL ROUTE
# The database's guides give the global route back; its parasitics time every net alike, the
# changed ones too. The estimate is made with the route closed, since an estimate inside the
# incremental route stops the repair with EST-0104.
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
stage_time "global route read"
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max
stage_time "electrical repair"
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300
report_worst_slack -max
stage_time "setup repair"
repair_timing -hold -hold_margin 20 -max_buffer_percent 2
stage_time "hold repair at SS"

# HOLD AT THE FAST CORNER
# The fast corner's failing hold endpoints come from its check sessions. Each gets a BUFx2 of
# RVT in front of its pin, about 12 ps at FF, and a second one where it missed by more than
# 10 ps, when the slow corner's setup slack there is at least 30 ps for each buffer, which
# covers the buffer and its new wire at SS.
set worst {}
foreach path [glob -nocomplain $lists.fast_hold_*] {
    foreach line [read_names $path] {
        lassign $line name slack
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
    }
}
set buffered 0
set skipped 0
set unfound {}
set index 0
dict for {name slack} $worst {
    # A bracket of a bus pin (an SRAM's wdata_in[33]) is found as written, one of an instance
    # name (in_flit[0]$_DFF_P_/D) only escaped.
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    # A name that the timer cannot find again is counted and reported, not buffered.
    if {![llength $pin]} { lappend unfound $name; continue }
    set count [expr {$slack < -10.0 ? 2 : 1}]
    if {[get_property $pin slack_max] < 30.0 * $count} { incr skipped; continue }
    for {set i 0} {$i < $count} {incr i} {
        while {[$block findInst eco_hold_$index] ne "NULL"} { incr index }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr buffered
    }
}
puts "ECO REPAIR $buffered buffers on [dict size $worst] fast-corner hold endpoints, $skipped left for want of setup slack, [llength $unfound] not found: [lrange $unfound 0 4]"

legalise_new_cells $before_cells
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
stage_time "legalised and routed globally"

# DETAILED ROUTE OF THE CHANGED NETS
# The incremental global route takes the wires off the nets whose pins changed or moved; any
# left are taken off here, and the detailed router routes those nets.
set changed [changed_nets $block $before_cells $before_nets]
set removed 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
}
puts "ECO REPAIR [llength $changed] nets changed, $removed wires taken off here"
# The router can stop with DRT-1231 (a pin without an access point) on a pin next to a moved
# cell, after its first iteration over the whole block: u_switch_a/u_crossbar.out_tail[0]'s SE
# did so twice, 16 and about 40 minutes in. Run again in the same session after the wire of that
# pin's net was taken off, the router went through 64 iterations without clearing one of the
# 5,132 markers of its first (runs/18_eco_reroute.rst). So the session now takes those wires off,
# writes the database, and stops; a new session must route from that database.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/5_3_eco_route_drc.rpt -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
    set stuck 0
    foreach {all name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set name [string map {\\ {}} $name]
        set slash [string last / $name]
        set inst [string range $name 0 [expr {$slash - 1}]]
        if {[dict exists $masters $inst]} {
            set found [dict get $masters $inst]
        } elseif {[set found [$block findInst $inst]] eq "NULL"} {
            continue
        }
        set term [$found findITerm [string range $name [expr {$slash + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getWire] eq "NULL"} continue
        odb::dbWire_destroy [[$term getNet] getWire]
        incr stuck
    }
    write_db [file rootname $::env(ECO_OUTPUT)]_stopped.odb
    error "eco_repair: detailed route stopped ($message); $stuck more wires taken off in [file rootname $::env(ECO_OUTPUT)]_stopped.odb"
}
stage_time "detailed route"
write_db [file rootname $::env(ECO_OUTPUT)]_unfilled.odb
check_route "ECO REPAIR" $reports/5_3_eco_route_drc.rpt $reports/5_3_eco_antennas.rpt
fill_rows
write_db $::env(ECO_OUTPUT)
