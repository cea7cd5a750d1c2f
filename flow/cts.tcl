source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/3_3_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FENCES
# The fences have done their work once the copies are placed, and copy A's is 85% full. The
# tree, repair and hold cells of the later stages are legalised where they stand, without the
# fences, because a legalisation inside them failed here on an earlier netlist (DPL-0016).
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# CLOCK WIRES
# Every clock net above the leaf buffers is routed on M6 and M7, so the tree is built with
# their mean resistance and capacitance in place of the platform's 51 ohm/um clock estimate.
set_wire_rc -clock -layers {M6 M7}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off clk_noc here and get leaf buffers after the tree.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *]
foreach pin [get_pins -of_objects $srams -filter "is_clock == 1"] {
    [sta::sta_to_db_pin $pin] disconnect
}

# CLOCK TREE
# The tree starts at the clk_noc and clk_safe ports and runs through the 62 clock gates, so
# each gate drives leaf buffers of its own. The root net, from the west-edge pin to the first
# buffer near the middle, is the trunk.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# TREE LEGALISATION
# The taps below are measured where the tree buffers will stay.
detailed_placement -max_displacement {80 80}
estimate_parasitics -placement

# CLOCK NET SLEW
# Every buffer and clock gate of the built tree whose clock net ends above 45 ps on this
# estimate is upsized, a buffer to BUFx24 and a gate to ICGx3. Both have the input capacitance
# of the BUFx12f and ICGx1 that they replace, so no net above them gains load. The
# specification allows 50 ps on clock nets at SS, and the margin is left for the routed wires.
# On the first tree the gates' own trees reached 60 ps below four of the input units' gates,
# and the ICGx1 of u_input_l's table 66 ps at its tree's root buffer 11 um away. The sizes are
# chosen here, before the taps change the tree: after the gate balance this session's timer
# no longer followed a swapped cell.
proc clock_net_slews {} {
    set result {}
    set queue {}
    foreach port {clk_noc clk_safe} { lappend queue [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        set driver ""
        set worst 0.0
        foreach pin [sta::net_pins $net] {
            if {[$pin is_top_level_port]} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin direction] eq "output"} {
                set driver $cell
                continue
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            if {![regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ni {"" NULL}} { lappend queue $next }
            }
        }
        if {$driver ne ""} { lappend result $driver $worst }
    }
    return $result
}
# A net that is still above 45 ps behind a BUFx24 is long rather than heavy: its loads more than
# 40 um from the driver move to a BUFx24 beside the driver on the same input net. On the first
# tree this was one register of u_input_l's read clock, 74 um from its tree buffer.
proc split_far_loads {inst} {
    set block [ord::get_db_block]
    set name clkbuf_far_[$inst getName]
    if {[$block findInst $name] ne "NULL"} { return 0 }
    set reach [expr {40 * [$block getDbUnitsPerMicron]}]
    lassign [$inst getLocation] x y
    set far {}
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $reach} { lappend far $term }
    }
    if {![llength $far]} { return 0 }
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block clkbuf_far_net_[$inst getName]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach term $far {
        $term disconnect
        $term connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return 1
}
set upsized 0
set split 0
for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach {driver worst} [clock_net_slews] {
        set master [get_property $driver ref_name]
        if {$worst <= 45.0 || ![regexp {^(BUF|ICG)\S*_ASAP7_75t_(\S)$} $master -> kind vt]} continue
        set larger [expr {$kind eq "BUF" ? "BUFx24_ASAP7_75t_$vt" : "ICGx3_ASAP7_75t_$vt"}]
        if {$larger ne $master} {
            replace_cell $driver [lindex [get_lib_cells */$larger] 0]
            incr upsized
            incr changed
        } elseif {$kind eq "BUF" && [split_far_loads [sta::sta_to_db_inst $driver]]} {
            incr split
            incr changed
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
puts "CTS upsized $upsized clock buffers and gates, split $split long clock nets"

# TREE TAPS
# The tree builder takes the 62 clock gates for macros: it gives them a tree of their own, which
# parts from the register tree at the clk_noc port, and puts delay buffers on the register tree's
# trunk to balance the two. A path from a gated register to a free one then has no common clock
# buffer, so the early and late derates act on the whole insertion delay of both, and the slow
# corner's worst paths lost about 85 ps to it (runs/18_eco_reroute.rst). The gates and the SRAM
# leaf buffers are therefore hung on the register tree alone, and the gates' own tree goes.
# A tap is a buffer of the register tree or of its trunk, with the arrival at its output.
proc register_taps {} {
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_regs_0_clk_noc]
    if {$root eq "NULL"} { error "CTS: the tree builder made no register tree (clkbuf_regs_0_clk_noc)" }
    set taps {}
    set net [[$root findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        lappend taps [tap_at [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend taps [tap_at $root]
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            # A gate's own driver and a tap's twin are no taps.
            if {[regexp {^clkbuf_(gate|twin)_} [$inst getName]]} continue
            if {[[$inst findITerm Y] getNet] eq "NULL"} continue
            lappend taps [tap_at $inst]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $taps
}
proc tap_at {inst} {
    lassign [$inst getLocation] x y
    list [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y [[$inst findITerm Y] getNet]
}

# TAP TWINS
# The gates and SRAM leaf buffers that join a tap hang on its twin, a buffer beside the tap's
# buffer on the same input net, so that the tap's own net keeps only the loads that the tree
# builder gave it. Hung on the taps' own nets, they left the tree's first two levels with up to
# 26 loads over 127 um and 110 ps of transition at SS on this stage's estimate, against the
# 50 ps that the specification allows on clock nets. A twin is a BUFx24, because it may carry
# twenty gate drivers, or SRAM leaf buffers 80 um away.
set twin_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
proc existing_twin {net {kind gate}} {
    set tap [[$net getFirstOutput] getInst]
    set twin [[ord::get_db_block] findInst clkbuf_twin_${kind}_[$tap getName]]
    if {$twin eq "NULL"} { return "" }
    return [[$twin findITerm Y] getNet]
}
proc twin_net {net {kind gate}} {
    set found [existing_twin $net $kind]
    if {$found ne ""} { return $found }
    set block [ord::get_db_block]
    set tap [[$net getFirstOutput] getInst]
    set twin [odb::dbInst_create $block $::twin_master clkbuf_twin_${kind}_[$tap getName]]
    set output [odb::dbNet_create $block clkbuf_twin_net_${kind}_[$tap getName]]
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$tap findITerm A] getNet]
    [$twin findITerm Y] connect $output
    $twin setLocation {*}[$tap getLocation]
    $twin setPlacementStatus PLACED
    return $output
}

# The tap within 80 um of (x, y) whose arrival is nearest the target, in ps. On the tree of the
# route of runs/18, register taps within 60 um missed the gates' targets by 9.6 ps on average and
# 58.5 ps at most, and within 80 um by 6.2 and 21.2 ps.
proc nearest_tap {taps x y target} {
    set reach [expr {80 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best {}
    foreach tap $taps {
        lassign $tap arrival tap_x tap_y net
        if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $arrival $net] }
    }
    return $best
}

# The clock gate above a register clock pin, or free.
proc gate_above {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [string map {\\ ""} [$inst getName]] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return free
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }

# UNUSED TREE BUFFERS
# A tree or delay buffer of the gates' old tree that has lost all its loads is removed, with its net.
proc remove_unused_tree_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set output [$inst findITerm Y]
            if {![regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]] || $output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && [$net getITermCount] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set found 1
        }
    }
    puts "CTS removed $removed unused tree buffers"
}

# GATE BALANCE
# Each gate moves to the register tap that brings its registers to the mean arrival of the free
# ones. On run C's tree the earliest taps within reach, the four nets of the tree's second level,
# took 13 to 24 gates each: their slew at the gates' clock pins was 84 to 168 ps on this stage's
# estimate and up to 244 ps when routed, and the gated registers ended 75 ps before to 73 ps after
# the free mean when routed. Run C's setup misses (u_input_l's receive registers, +26 ps) and its
# hold misses at FF (u_switch_b's crossbar, +73 ps) lay on those gates (runs/21_gate_taps.rst).
# So a gate now either joins a tap's net directly, at most three gates to a net and within
# 80 um, or takes a driver of its own, a BUFx12 placed at the tap's buffer, so that the tap's
# net carries a short stub and the driver one wire to its gate. A driver with its wire adds 33 to
# 45 ps on this stage's estimate, the gaps between the levels of the tree, and with one load it
# may reach a gate 100 um away. The BUFx12 drives like a BUFx12f with half its input
# capacitance, and beyond 100 um the driver's wire alone took its gate past 50 ps at SS. After each pass the arrivals are measured again, since the gates
# and drivers load the taps that they join; a later pass moves a gate that misses by more than
# 10 ps when the move is predicted to gain 5 ps, from the delay that its present connection gave.
# A pass that leaves the largest miss larger is undone, and the passes end there.
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set driver_index 0
set direct_limit 3
# GATE OFFSETS
# Balanced to the free mean, run E's gate of u_input_l's read registers sat on the tree's first
# level, and the SRAM read paths into those registers became the block's worst (-45.7 ps routed),
# while the paths that the registers launch had 640 to 810 ps to spare (runs/21_gate_taps.rst).
# So each gate is aimed off the free mean by half the difference between the worst setup slack
# of the paths that its registers launch and of those that they capture, at most 30 ps either
# way: later when its registers capture the tighter paths, earlier when they launch them. The
# slacks are those of this stage's estimate before the gates move.
# A gate that clocks a port register stays on the free mean: the specification's input and output
# delays are taken against the mean register arrival, and sign-off allows a port register 62.5 ps
# from it. Aimed 30 ps early, the receive gates and the gates of u_tx_pins took port registers
# 74.5 ps from that mean at SS (runs/22_config_repairs.rst).
# The port registers are found through the buffers and inverters next to the link ports.
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^[nsewl]_(rx|tx)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[$bterm getIoType] eq "INPUT"} {
                    if {![$term isInputSignal]} continue
                    if {[regexp {^(BUF|INV)} $master]} {
                        lappend nets [[$inst findITerm Y] getNet]
                    } elseif {[regexp {^(SDFH|DFF)} $master]} {
                        dict set found [$inst getName] 1
                    }
                } elseif {[$term isOutputSignal]} {
                    if {[regexp {^(BUF|INV)} $master]} {
                        lappend nets [[$inst findITerm A] getNet]
                    } elseif {[regexp {^(SDFH|DFF)} $master]} {
                        dict set found [$inst getName] 1
                    }
                }
            }
        }
    }
    return $found
}
set port_registers [port_registers]
puts "CTS port registers [dict size $port_registers]"
if {[dict size $port_registers] < 1000} { error "cts: only [dict size $port_registers] port registers found" }
set members {}
foreach pin [all_registers -clock clk_noc -clock_pins] {
    set gate [gate_above $pin]
    if {$gate ne "free"} { dict lappend members $gate [get_cells -of_objects $pin] }
}
set gate_offsets {}
dict for {gate cells} $members {
    set capture 1e9
    set launch 1e9
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == D"] { set capture [expr {min($capture, [get_property $pin slack_max])}] }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] { set launch [expr {min($launch, [get_property $pin slack_max])}] }
    }
    set offset [expr {max(-30.0, min(30.0, ($launch - $capture) / 2.0))}]
    foreach cell $cells {
        if {[dict exists $port_registers [[sta::sta_to_db_inst $cell] getName]]} { set offset 0.0 }
    }
    dict set gate_offsets $gate $offset
    puts [format "CTS gate offset %s: capture %.1f ps, launch %.1f ps, offset %+.1f ps" $gate $capture $launch \
        [dict get $gate_offsets $gate]]
}
# Each gate's miss is measured from the free mean plus its offset.
proc gate_misses {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_noc -clock_pins] {
        dict lappend arrivals [gate_above $pin] [get_property $pin arrival_max_rise]
    }
    set free_mean [mean [dict get $arrivals free]]
    set result {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set gated [mean [dict get $arrivals [get_full_name $gate]]]
        set aim [expr {$free_mean + [dict get $::gate_offsets [get_full_name $gate]]}]
        lappend result $gate [expr {$gated - $aim}] $aim $gated
    }
    return $result
}
proc report_gate_misses {label misses} {
    set values {}
    foreach {gate miss free_mean gated} $misses { lappend values [expr {abs($miss)}] }
    set worst [tcl::mathfunc::max {*}$values]
    puts [format "CTS gate balance %s: gated registers off the free mean by %.1f ps on average, %.1f at most" \
        $label [mean $values] $worst]
    return $worst
}
proc output_arrival {inst} { get_property [get_pins [$inst getName]/Y] arrival_max_rise }
proc gate_term {gate} { sta::sta_to_db_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] }
# A gate's own driver, or NULL.
proc gate_driver {term} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_gate_* [[$driver getInst] getName]]} { return NULL }
    return [$driver getInst]
}
# How each gate is connected, to undo a pass.
proc gate_state {} {
    set state {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set term [gate_term $gate]
        set driver [gate_driver $term]
        if {$driver eq "NULL"} {
            dict set state [get_full_name $gate] [list [$term getNet]]
        } else {
            dict set state [get_full_name $gate] [list [$term getNet] $driver [[$driver findITerm A] getNet] {*}[$driver getLocation]]
        }
    }
    return $state
}
proc restore_gates {state} {
    dict for {name connection} $state {
        set term [gate_term [get_cells $name]]
        lassign $connection net driver input x y
        $term disconnect
        $term connect $net
        if {$driver ne ""} {
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $input
            $driver setLocation $x $y
        }
    }
}
set misses [gate_misses]
set worst [report_gate_misses "before" $misses]
set first 1
for {set pass 1} {$pass <= 6} {incr pass} {
    set state [gate_state]
    set taps [register_taps]
    set direct_loads {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set term [gate_term $gate]
        if {[gate_driver $term] eq "NULL"} { dict incr direct_loads [$term getNet] }
    }
    set moved 0
    foreach {gate miss free_mean gated} $misses {
        if {$pass > 1 && abs($miss) <= 10.0} continue
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set term [sta::sta_to_db_pin $clock_pin]
        lassign [[$term getInst] getLocation] x y
        set clock_arrival [get_property $clock_pin arrival_max_rise]
        set wanted [expr {$clock_arrival - $miss}]
        set driver [gate_driver $term]
        # The delay from a tap's output to the clock pin: measured through the present connection,
        # unless on the tree builder's own tree, and shifted by the estimated change of wire.
        set measured ""
        if {$pass > 1} {
            set source [expr {$driver eq "NULL" ? [[$term getNet] getFirstOutput] : [[[$driver findITerm A] getNet] getFirstOutput]}]
            lassign [[$source getInst] getLocation] source_x source_y
            set measured [expr {$clock_arrival - [output_arrival [$source getInst]]}]
            set measured_distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
        }
        set best {}
        foreach tap $taps {
            lassign $tap arrival tap_x tap_y net
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            foreach use_driver {0 1} {
                if {$distance > ($use_driver ? 100 : 80)} continue
                set twin [existing_twin $net]
                if {!$use_driver && $twin ne "" && $twin ne [$term getNet] && [dict exists $direct_loads $twin] && [dict get $direct_loads $twin] >= $direct_limit} continue
                if {$measured ne "" && $use_driver == ($driver ne "NULL")} {
                    set delay [expr {$measured + ($use_driver ? 0.1 : 0.15) * ($distance - $measured_distance)}]
                } else {
                    set delay [expr {$use_driver ? 35.0 + 0.1 * $distance : 5.0 + 0.15 * $distance}]
                }
                set score [expr {abs($arrival + $delay - $wanted)}]
                if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $tap_x $tap_y $use_driver] }
            }
        }
        if {$best eq ""} { error "CTS: no register tap within reach of [get_full_name $gate]" }
        lassign $best score net tap_x tap_y use_driver
        if {$pass > 1 && $score > abs($miss) - 5.0} continue
        set net [twin_net $net]
        if {$driver eq "NULL"} { dict incr direct_loads [$term getNet] -1 }
        if {!$use_driver} {
            $term disconnect
            $term connect $net
            dict incr direct_loads $net
        } else {
            if {$driver eq "NULL"} {
                set driver [odb::dbInst_create [ord::get_db_block] $driver_master clkbuf_gate_$driver_index]
                set output [odb::dbNet_create [ord::get_db_block] clkbuf_gate_net_$driver_index]
                incr driver_index
                $output setSigType CLOCK
                [$driver findITerm Y] connect $output
                $term disconnect
                $term connect $output
            }
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $net
            $driver setLocation $tap_x $tap_y
            $driver setPlacementStatus PLACED
        }
        incr moved
    }
    # The tree builder's own tree for the gates goes after the first pass; drivers that lose their
    # gate stay until the passes end, so that a pass can be undone.
    if {$first} { remove_unused_tree_buffers; set first 0 }
    estimate_parasitics -placement
    set new_misses [gate_misses]
    set new_worst [report_gate_misses "pass $pass, $moved gates moved" $new_misses]
    if {$pass > 1 && $new_worst > $worst} {
        restore_gates $state
        estimate_parasitics -placement
        set misses [gate_misses]
        report_gate_misses "pass $pass undone" $misses
        break
    }
    set misses $new_misses
    if {$pass > 1 && $new_worst >= $worst - 1.0} { set worst $new_worst; break }
    set worst $new_worst
}
remove_unused_tree_buffers
estimate_parasitics -placement
set taps [register_taps]

# SRAM LEAF BUFFERS
# Each SRAM clock pin loads 25 fF, so each gets a leaf buffer of its own beside it. The buffer
# hangs on the tap that clocks the SRAM 55 ps ahead of the registers that launch into it at
# this corner, which eases the SRAM's 50 ps hold time. At 40 ps the lead at the fast corner was
# -3 to +15 ps on the first tree, against the 20 ps that the plan asks, so the lead is 55 ps here.
# Each SRAM's leaf buffers hang on a twin of their own: a twin shared by the six leaf buffers of
# three SRAMs, 93 um apart, reached 72.9 ps at SS on this stage's estimate.
set noc_clock_pins {}
foreach pin [all_registers -clock clk_noc -clock_pins] { dict set noc_clock_pins [get_full_name $pin] 1 }
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_delay 25.0
set index 0
set sram_index 0
foreach sram $srams {
    incr sram_index
    set launch {}
    foreach start [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only -flat] {
        if {[dict exists $noc_clock_pins [get_full_name $start]]} { lappend launch [get_property $start arrival_max_rise] }
    }
    foreach pin [get_pins -of_objects $sram -filter "is_clock == 1"] {
        set term [sta::sta_to_db_pin $pin]
        set pin_box [$term getBBox]
        set macro_box [[$term getInst] getBBox]
        if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set x [expr {[$macro_box xMin] - 3 * $dbu}]
        } else {
            set x [expr {[$macro_box xMax] + 3 * $dbu}]
        }
        set y [$pin_box yMin]
        lassign [nearest_tap $taps $x $y [expr {[mean $launch] - 55 - $leaf_delay}]] miss arrival net
        set buffer [odb::dbInst_create $block $leaf_master sram_clock_leaf_$index]
        set output [odb::dbNet_create $block sram_clock_leaf_net_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [twin_net $net sram$sram_index]
        [$buffer findITerm Y] connect $output
        $term connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }
}

# CLOCK PORT BUFFERS
# The trunk runs about 80 um from the west-edge pin to the root buffer, too long for the
# constraints' driving cell to keep its far end under 50 ps (54.8 ps), so a BUFx24 beside each
# clock pin drives the port's net.
set port_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set core [$block getCoreArea]
foreach port {clk_noc clk_safe} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set output [odb::dbNet_create $block clkbuf_port_net_$port]
    $output setSigType CLOCK
    foreach load [$net getITerms] {
        $load disconnect
        $load connect $output
    }
    set buffer [odb::dbInst_create $block $port_master clkbuf_port_$port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# SCAN ORDER
# Stitched by placement alone, a chain steps between registers of different leaf buffers at most
# stages, and at the aged slow corner the early and late derates on the branches below the split
# leave such a stage short of hold: the tree stage added 3,709 hold buffers, most on scan inputs.
# With the tree built, the chains are stitched again: the registers of each clock net together,
# the clock nets along the same serpentine of bands as before, cut into eight chains of equal
# length. The port ends of each chain stay as they are. On the same placement the tree stage
# then added 1,755 hold buffers and the fast-corner stage 299 (474 before), for the same slack
# (runs/16_fence_spread.rst).
proc scan_through {net} {
    # The nets that a signal reaches from net through buffers and inverters.
    set found [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found [$output getNet]; lappend pending [$output getNet] }
        }
    }
    return $found
}
proc scan_reorder {} {
    set block [ord::get_db_block]
    set chains 8
    set bands 32
    set die [$block getDieArea]
    set band_height [expr {double([$die dy]) / $bands}]
    # Chain ends: the net on the first scan input of each chain, and the pin that leads from the
    # last stage to the scan_out port.
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set head ""
        foreach net [scan_through [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
            foreach term [$net getITerms] {
                if {[string match SDFH* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "SI"} {
                    if {$head ne ""} { error "scan order: chain $chain forks at its input" }
                    set head $net
                }
            }
        }
        if {$head eq ""} { error "scan order: chain $chain has no first stage" }
        lappend heads $head
        # Backwards from the port through buffers and inverters that serve the port alone. A buffer
        # whose output also feeds other logic stays on the old stage, and the pin after it moves:
        # moving that buffer's input changed a functional load on the first routed pass of this
        # order (a register of u_input_l whose next state then differed, found by the sign-off
        # equivalence check, runs/16_fence_spread.rst).
        set sink [$block findBTerm "scan_out\[$chain\]"]
        set net [$sink getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { error "scan order: scan_out\[$chain\] has no driver" }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} break
            if {![regexp {^(BUF|INV|HB)} $master]} { error "scan order: scan_out\[$chain\] is driven by $master" }
            set loads [$net getBTermCount]
            foreach term [$net getITerms] { if {[$term isInputSignal]} { incr loads } }
            if {$loads > 1} break
            set sink [$inst findITerm A]
            set net [$sink getNet]
        }
        lappend tails $sink
    }
    # Registers grouped by the net on their clock pin, the groups ordered by their centres.
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set keyed {}
    dict for {net insts} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set members {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set band [expr {int($y / $band_height)}]
            lappend members [list $band [expr {$band % 2 ? -$x : $x}] $inst]
        }
        set x [expr {$sum_x / [llength $insts]}]
        set y [expr {$sum_y / [llength $insts]}]
        set band [expr {int($y / $band_height)}]
        # Within a group the registers follow the band direction of the group's centre.
        set members [lsort -real -index 1 $members]
        if {$band % 2} { set members [lreverse $members] }
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set flops {}
    foreach group $keyed { foreach member [lindex $group 2] { lappend flops [lindex $member 2] } }
    set count [llength $flops]
    # Buffers and inverters without loads before the stitch.
    set idle {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([$net getITermCount] <= 1 && [$net getBTermCount] == 0)} { dict set idle $inst 1 }
    }
    # Stitch.
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set net [lindex $heads $chain]
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $flops $index]
            set term [$inst findITerm SI]
            $term disconnect
            $term connect $net
            set term [$inst findITerm QN]
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]"]
                $term connect $net
            }
        }
        set sink [lindex $tails $chain]
        $sink disconnect
        $sink connect $net
        lappend lengths [expr {$last - $first + 1}]
    }
    # Buffers and inverters that the new stitch leaves without loads go, with their nets. Those
    # that had no load before, such as the inverters that synthesis keeps, stay.
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $idle $inst]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getITermCount] > 1 || [$net getBTermCount] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    puts "SCAN reordered [dict size $groups] clock nets into $chains chains of $lengths, removed $removed buffers"
}
scan_reorder

estimate_parasitics -placement

# TREE REPORT
set reports $::env(REPORTS_DIR)
set all {}
foreach pin [all_registers -clock clk_noc -clock_pins] {
    if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend all [get_property $pin arrival_max_rise]
    }
}
puts [format "CTS clk_noc register arrival %.1f to %.1f ps, mean %.1f" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all]]
foreach pin [get_pins -of_objects $srams -filter "is_clock == 1"] {
    set term [sta::sta_to_db_pin $pin]
    set buffer [[[$term getNet] getFirstOutput] getInst]
    lassign [$buffer getLocation] x y
    puts [format "CTS %s arrival %.1f ps, slew %.1f ps, leaf buffer %.1f um away" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
        [expr {(abs($x - [[$term getBBox] xMin]) + abs($y - [[$term getBBox] yMin])) / double($dbu)}]]
}
report_clock_latency > $reports/4_1_cts_latency.rpt
report_check_types -max_slew -violators > $reports/4_1_cts_slew.rpt

# SECOND SESSION
# The repair runs in a session of its own, from the database written here (flow/cts_repair.tcl).
# On the tree of run H, repair_design in this session stopped at its start with a segmentation
# fault (odb::dbModITerm::getParent, from sta::dbNetwork::findFlatDbNet), twice alike, and ran to
# its end on the same database read again.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
