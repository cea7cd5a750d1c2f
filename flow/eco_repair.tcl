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

# Signal nets of the cells whose outline comes within 0.1 um of a new or changed cell.
proc neighbour_nets {block before_cells} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {$dbu / 10}]
    set bin [expr {5 * $dbu}]
    set bins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} continue
        set box [$inst getBBox]
        set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lassign $outline x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} { dict lappend bins $bx,$by $outline }
        }
    }
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set touches 0
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin && !$touches} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin && !$touches} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach outline [dict get $bins $bx,$by] {
                    lassign $outline x0 y0 x1 y1
                    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} { set touches 1; break }
                }
            }
        }
        if {!$touches} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set nets [$net getName] 1
        }
    }
    dict keys $nets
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

# ECO_REPAIR = hold leaves out every repair up to the fast corner's hold buffers below: the
# launch registers, the clock buffers, and the electrical, setup and hold repair at SS.
# ECO_REPAIR = electrical adds the electrical repair and the setup repair after it.
set full [expr {$::env(ECO_REPAIR) ni {hold electrical}}]
set electrical [expr {$::env(ECO_REPAIR) ne "hold"}]

# WEAK LAUNCH REGISTERS
# SDFHx1 drives a long net slowly: u_input_l.in_flit[41] took 128.5 ps with a 144 ps transition
# into the flit check tree of the local unit's SRAM write path. The scan flip-flops that launch a
# failing setup path at SS become SDFHx3, which has the same pins.
if {$full} { puts "ECO REPAIR [swap_listed $lists.flops {^(SDFH)x1_ASAP7_75t_(.+)$} x3] launch registers to SDFHx3" }

# CLOCK TRANSITION
# repair_design leaves clock nets alone. A buffer of the tree that drives a register clock pin
# over 45 ps at TT (the limit is 50 ps there) becomes the next larger clock buffer.
if {$full} { puts "ECO REPAIR [swap_listed $lists.clock_drivers {^(BUF)x(?:8|10|12)f?_ASAP7_75t_(.+)$} x16f] clock buffers to BUFx16f" }

# TIMING ON THE EXTRACTION
# The repair times on the extraction of the routed block (ECO_SPEF), as the checks do. The first
# try timed on the global route read back from the database's guides, which differ from the
# detailed route: it changed 1,737 nets where the extraction's checks had listed 614 hold
# endpoints and a few registers (runs/18_eco_reroute.rst). A net whose pins change loses its
# extracted parasitics and is timed on its pins' load alone, which is short of its new wire.
# The router's state is read back from the database's guides first, by an empty incremental route.
global_route -start_incremental
global_route -end_incremental -allow_congestion
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min
report_tns
stage_time "extraction read"
global_route -start_incremental

# ELECTRICAL REPAIR
# On run H's routed database the buffers of the electrical repair took setup at SS from -3.2 to
# -35.4 ps, on the compare paths into the input units' initial_index registers, so setup is
# repaired after it.
if {$electrical} {
    repair_design -slew_margin 10 -cap_margin 10
    report_worst_slack -max
    stage_time "electrical repair"
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300
    report_worst_slack -max
    report_worst_slack -min
    stage_time "setup repair after the electrical repair"
}

# LONG NETS OVER THE SLEW LIMIT
# The electrical repair leaves some long nets over the limit, most of them inputs that fan out to
# both copies. Each such net gets a BUFx4f half way between its driver and the mean place of the
# loads over the limit, which it then drives.
if {$electrical} {
    report_check_types -max_slew -violators > $reports/5_3_eco_slew_split.rpt
    set handle [open $reports/5_3_eco_slew_split.rpt]
    set names {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} { lappend names $name }
    }
    close $handle
    set slow_loads {}
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
        if {![llength $pin]} { error "eco_repair: no pin $name in the slew report" }
        if {[get_property $pin direction] ne "input"} continue
        dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    dict for {name loads} $slow_loads {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        set load_x 0
        set load_y 0
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            set load_x [expr {$load_x + $pin_x / double([llength $loads])}]
            set load_y [expr {$load_y + $pin_y / double([llength $loads])}]
        }
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -load_pins $loads \
            -location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]] \
            -buffer_name eco_slew_$split -net_name eco_slew_net_$split
        incr split
    }
    puts "ECO REPAIR $split buffers half way to the loads over the slew limit on [llength [lsort -unique $names]] pins"
    report_worst_slack -max
    report_worst_slack -min
}

if {$full} {
    repair_timing -hold -hold_margin 10 -max_buffer_percent 2
    stage_time "hold repair at SS"
}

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
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
stage_time "legalised and routed globally"

# DETAILED ROUTE OF THE CHANGED NETS AND THEIR NEIGHBOURS
# The incremental global route takes the wires off the nets whose pins changed or moved; any
# left are taken off here. The first try kept every other wire, and its router left 5,132
# markers spread over the block, none of which 64 more iterations cleared, and lost the access
# point of a pin beside a moved cell whose net it had not changed (runs/18_eco_reroute.rst). So
# the wires of the signal nets of every cell that touches a new or changed cell are taken off
# too, and the router routes them again from their guides.
set changed [changed_nets $block $before_cells $before_nets]
set neighbours [neighbour_nets $block $before_cells]
set removed 0
foreach name [lsort -unique [concat $changed $neighbours]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
}
puts "ECO REPAIR [llength $changed] nets changed, [llength $neighbours] nets of neighbouring cells, $removed wires taken off here"

# CLOCK NETS BELOW M6
# The clock nets above the leaf buffers that the layer check lists (wire below M6 away from
# their pins) are routed again from their guides on M6 and M7. Run H's final database, with
# those 90 nets routed again alone, read 76 findings.
set clock_nets [read_names $lists.clock_layers]
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_repair: no clock net $name in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO REPAIR [llength $clock_nets] clock nets routed again"
eco_detailed_route $block $reports 5_3_eco $::env(ECO_OUTPUT)
