source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set changed_file $::env(ECO_CHANGED)

# PARASITICS
# Nets that an earlier session of this round changed have no extracted wire yet, and their old
# parasitics no longer fit their pins, so they are left out of the extraction that is read.
set spef $::env(ECO_SPEF)
if {[file exists $changed_file]} {
    set spef [file rootname $::env(ECO_OUTPUT)]_reused.spef
    puts "ECO [drop_from_spef $::env(ECO_SPEF) $spef [read_names $changed_file]] changed nets left unannotated"
}
read_spef $spef
report_parasitic_annotation
if {$spef ne $::env(ECO_SPEF)} { file delete $spef }

puts "ECO before repair at $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
set name [file rootname [file tail $::env(ECO_OUTPUT)]]
puts "ECO limit violations before repair: [limit_violations $::env(REPORTS_DIR)/${name}_electrical.rpt]"

# FILLERS AND SNAPSHOT
remove_fillers
set before_cells [cell_snapshot $block]
set before_nets [net_snapshot $block]

# ROUTING LAYERS
# The incremental global route takes the routing stage's layers and adjustments, so that new and
# moved nets stay off M1, M8 and M9 and the clock nets above the leaves stay on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# REPAIR AT THE SLOW CORNER
# The slow corner carries aging, so slew, capacitance, fanout and setup are repaired here, and
# hold as well. Hold at the fast corner follows in a session of its own.
if {$corner eq "SS"} {
    repair_design -slew_margin 10 -cap_margin 10

    # CLOCK SLEW
    # repair_design leaves clock nets alone, and the first routed pass had register clock pins
    # at up to 52.7 ps at the typical corner. A clock buffer whose load sees more than the clock
    # limit less 8 ps here is swapped for the next larger buffer of the same threshold voltage.
    if {![info exists ::clock_transition_ps]} { error "eco_repair: the constraints set no clock transition limit" }
    set clock_aim [expr {$::clock_transition_ps - 8.0}]
    set larger {BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx8 BUFx8 BUFx12f
        BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}
    set swapped {}
    foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input" *] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $clock_aim} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $swapped $name]} continue
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} [get_property $cell ref_name] -> size vt]} continue
        if {![dict exists $larger $size]} continue
        set master [dict get $larger $size]_ASAP7_75t_$vt
        replace_cell $cell $master
        dict set swapped $name $master
    }
    puts "ECO [dict size $swapped] clock buffers enlarged for clock pins over [format %.1f $clock_aim] ps"

    repair_timing -setup -repair_tns 100 -max_iterations 300
    repair_timing -hold -max_buffer_percent 5
}

# HOLD AT THE FAST CORNER
# repair_timing -hold can stop with a few endpoints left (RSZ-0064). Each one then gets a
# buffer of its own in front of the endpoint pin.
if {$corner eq "FF"} {
    repair_timing -hold -max_buffer_percent 5
    set index 0
    set buffered 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        while {[$block findInst eco_hold_$index] ne "NULL"} { incr index }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $endpoint] -load_pins $endpoint \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr buffered
    }
    puts "ECO $buffered hold endpoints buffered after repair_timing"
}

# LEGALISATION
# Only new and resized cells may move, so every other placed cell is locked around the legaliser.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -allow_congestion

# CHANGED NETS
set changed [changed_nets $block $before_cells $before_nets]
set handle [open $changed_file a]
puts $handle [join $changed \n]
close $handle
puts "ECO [llength $changed] nets changed at $corner"

puts "ECO after repair at $corner, changed nets on global-route estimates"
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(ECO_OUTPUT)
