# CAPTURE REGISTERS THAT MISS HOLD AT THE FAST CORNER
# The ECO stage's swaps keep register masters (flow/eco_swap.tcl), and its hold buffers are
# chosen before its route. In run I the clock nets that the route took again moved the receive
# gate of u_input_e later, and 22 of its receive registers missed hold at FF by up to 2.3 ps
# behind hold buffers that were already RVT (runs/24_rebuild.rst). An RVT register has the
# footprint and pins of the LVT one and a shorter hold time, so this stage makes RVT each LVT or
# SLVT register whose data input has less than 2 ps of hold slack at FF in either mode, where its
# output has 40 ps of setup slack at SS and would stay within the transition limit. The 2 ps
# leave room for the sign-off's own extraction, since with the misses alone swapped the worst
# register read 0.02 ps. No wire changes, and the ECO stage's extraction stays valid.
#
# The stage runs this script in three roles: at FF with FLOPS_LIST it lists the registers of one
# mode; at SS with FLOPS_LISTS it swaps them and writes ECO_OUTPUT; with neither it checks the
# written database, hold at FF or setup at SS, and stops with an error where it is under 0. The
# swapping session's slack after its swaps is not used: after 109 swaps it read -1054.9 ps of
# setup, while a new session on the written database read +11.2 ps.
source $::env(FLOW_DIR)/eco_load.tcl
set mode [file rootname [file tail $::env(FLOW_SDC)]]

proc worst {side} { format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]] }

proc find_cell {name} {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} { set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]] }
    if {[llength $cell] != 1} { error "eco_flops: no single register $name" }
    return $cell
}

proc swap {cell master} {
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master]
}

if {[info exists ::env(FLOPS_LIST)]} {
    set paths [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 2000 -endpoint_path_count 1]
    set names {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        # A port's name has no hierarchy divider.
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(DFF|SDF)\S*_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} {
            lappend names [get_full_name $cell]
        }
    }
    set handle [open $::env(FLOPS_LIST) w]
    puts -nonewline $handle [join [lsort -unique $names] \n]
    close $handle
    puts "FLOPS $mode FF hold [worst min] ps: [llength $paths] endpoints under 2 ps, [llength [lsort -unique $names]] LVT or SLVT registers"
} elseif {[info exists ::env(FLOPS_LISTS)]} {
    set names {}
    foreach list $::env(FLOPS_LISTS) {
        if {![file exists $list]} { error "eco_flops: missing list $list" }
        set names [concat $names [read_names $list]]
    }
    puts "FLOPS $mode SS before the swaps: setup [worst max] ps, hold [worst min] ps"
    # A register whose output has under 40 ps of setup slack at SS before the swaps keeps its
    # master: that covers the RVT clock-to-output here, as for the ECO stage's hold swaps. So does
    # one whose output transition at SS would pass the data limit as RVT: in run I the RVT form's
    # was 1.23 to 1.24 times the LVT form's, and three registers went over 90 ps.
    set swapped {}
    set kept 0
    foreach name [lsort -unique $names] {
        set cell [find_cell $name]
        set master [get_property $cell ref_name]
        regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R rvt
        if {$rvt eq $master || [[ord::get_db] findMaster $rvt] eq "NULL"} { error "eco_flops: no RVT form of $master" }
        set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
        set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
        if {[get_property $output slack_max] < 40.0 || 1.25 * $slew > $::data_transition_ps} {
            incr kept
        } else {
            lappend swapped $cell $rvt
        }
    }
    foreach {cell rvt} $swapped { swap $cell $rvt }
    puts "FLOPS $mode SS [expr {[llength $swapped] / 2}] registers to RVT, $kept kept for setup or transition"
    write_db $::env(ECO_OUTPUT)
} else {
    set corner $::env(FLOW_CORNER)
    set side [expr {$corner eq "FF" ? "min" : "max"}]
    set slack [worst $side]
    puts "FLOPS $mode $corner after the swaps: [expr {$side eq "min" ? "hold" : "setup"}] $slack ps"
    if {$slack < 0} { error "eco_flops: $mode $corner [expr {$side eq "min" ? "hold" : "setup"}] $slack ps after the swaps" }
}
