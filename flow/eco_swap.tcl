source $::env(FLOW_DIR)/eco_load.tcl
set block [ord::get_db_block]
set candidates $::env(ECO_HOLD_CELLS)

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED BLOCK
# The LVT, RVT and SLVT forms of a cell share its footprint and pins, so a swap changes no wire
# and the extraction stays valid. A data cell on a failing setup path or driving a pin over its
# slew limit becomes SLVT; a data cell on a failing hold path becomes RVT. Register, clock-gate,
# SRAM and clock-tree cells keep their masters, so the clock arrivals do not move.
set kept {^(DFF|SDF|ICG|DHL|DLL|fakeregfile|TAPCELL|FILLER)}
proc swappable {cell} {
    if {[regexp $::kept [get_property $cell ref_name]]} { return 0 }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} { return 0 }
    }
    return 1
}
proc variant {cell vt} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> base]} { return "" }
    set name ${base}_ASAP7_75t_$vt
    expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}
}
# The cell changes master in the database, which the timer follows.
proc swap {cell master} {
    [[ord::get_db_block] findInst [get_full_name $cell]] swapMaster [[ord::get_db] findMaster $master]
}
proc output_slack {cell side} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $pins]} { return 0.0 }
    get_property [lindex $pins 0] slack_$side
}
proc path_cells {paths} {
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # A port's name has no hierarchy divider.
            if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
            set cell [get_cells -of_objects $pin]
            if {[swappable $cell]} { dict set cells [get_full_name $cell] $cell }
        }
    }
    return $cells
}

# SLVT SHARE
# The floorplan target allows at most 32% SLVT cells; the swaps stop at 30%.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER)} $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
set slvt_budget [expr {int(0.30 * $cells) - $slvt}]

if {$corner eq "FF"} {
    # HOLD CANDIDATES AT THE FAST CORNER
    # The fast corner has no setup to guard, so its candidates go to the slow corner's session,
    # which swaps only those with setup slack to spare.
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
    set found [path_cells $paths]
    set handle [open $candidates w]
    puts $handle [join [dict keys $found] \n]
    close $handle
    puts "ECO SWAP [llength $paths] hold paths at FF, [dict size $found] candidate cells"
} else {
    report_worst_slack -max
    report_worst_slack -min

    # HOLD
    # A candidate from either corner becomes RVT when the slow corner's setup slack through it
    # is at least 40 ps, which covers the RVT delay of a data cell here.
    set hold [path_cells [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]]
    if {[file exists $candidates]} {
        foreach name [read_names $candidates] {
            set cell [get_cells -quiet $name]
            if {[llength $cell]} { dict set hold $name $cell }
        }
    }
    set to_rvt 0
    dict for {name cell} $hold {
        set master [variant $cell R]
        if {$master eq "" || $master eq [get_property $cell ref_name]} continue
        if {[output_slack $cell max] < 40.0} continue
        swap $cell $master
        incr to_rvt
    }
    puts "ECO SWAP [dict size $hold] hold candidates, $to_rvt cells to RVT"

    # SETUP AND SLEW
    # Cells on failing setup paths and drivers of pins over their slew limit become SLVT, unless
    # they were hold candidates or the slow corner's hold slack through them is under 15 ps.
    # Each pass times the block again; the passes end when nothing is left to swap. The slew
    # drivers are taken in the first pass.
    set slew_cells {}
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        if {[get_property $pin is_clock]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $::data_transition_ps} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[swappable $cell]} { dict set slew_cells [get_full_name $cell] $cell }
        }
    }
    puts "ECO SWAP [dict size $slew_cells] drivers of pins over the slew limit"
    set to_slvt 0
    for {set pass 1} {$pass <= 8 && $to_slvt < $slvt_budget} {incr pass} {
        set found [path_cells [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]]
        if {$pass == 1} { set found [dict merge $found $slew_cells] }
        set swapped 0
        dict for {name cell} $found {
            if {[dict exists $hold $name] || $to_slvt >= $slvt_budget} continue
            set master [variant $cell SL]
            if {$master eq "" || $master eq [get_property $cell ref_name]} continue
            if {[output_slack $cell min] < 15.0} continue
            swap $cell $master
            incr swapped
            incr to_slvt
        }
        puts "ECO SWAP pass $pass: [dict size $found] setup or slew cells, $swapped to SLVT"
        if {!$swapped} break
    }
    puts "ECO SWAP $to_slvt cells to SLVT, of $slvt_budget allowed"
    report_worst_slack -max
    report_worst_slack -min
    write_db $::env(ECO_OUTPUT)
}
