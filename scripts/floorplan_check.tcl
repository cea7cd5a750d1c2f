source $::env(FLOW_DIR)/setup.tcl
set database $::env(CHECK_DB)
load_stage $database

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
    global failures
    puts "FLOORPLAN FAIL $message"
    incr failures
}
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# Segments of a routed net, as {layer x1 y1 x2 y2}
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set previous {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                lassign $previous px py
                lassign $point cx cy
                lappend segments [list $layer [expr {min($px, $cx)}] [expr {min($py, $cy)}] [expr {max($px, $cx)}] [expr {max($py, $cy)}]]
            } elseif {$layer ne "NULL"} {
                lappend segments [list $layer {*}$point {*}$point]
            }
            set previous $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
        }
    }
    return $segments
}

# A deliberately damaged input, for the check's own test
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# UTILISATION
# The core is square and sized for 46% of the synthesised cells and SRAMs.
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $::env(RESULTS_DIR)/1_synth.odb
set synthesis_area 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synthesis_area [expr {$synthesis_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set starting [expr {100.0 * $synthesis_area / $core_area}]
if {abs([$core dx] - [$core dy]) > round(0.27 * $dbu)} { fail "core is [microns [$core dx]] by [microns [$core dy]] um, not square" }
if {abs($starting - 46.0) > 0.5} { fail [format "starting utilisation %.2f%%, not 46%%" $starting] }
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "FLOORPLAN core %.3f um square, starting utilisation %.2f%%, now %.2f%%" \
    [microns [$core dx]] $starting [expr {100.0 * $placed_area / $core_area}]]

# KEEP-OUT
# A 25 um square at the die's north-east corner holds no cell and no shape on M1 to M4, the pin
# margin between core and die included. Its placement blockage and its M1 to M4 obstructions
# reach the north and east die edges, where the monitor's wiring comes in.
set size [expr {round(25.0 * $dbu)}]
set x1 [expr {[$die xMax] - $size}]
set y1 [expr {[$die yMax] - $size}]
set x2 [$die xMax]
set y2 [$die yMax]
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { set blocked 1 }
}
if {!$blocked} { fail "no placement blockage covers the keep-out up to the north and east die edges" }
foreach name {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} { fail "no $name routing obstruction covers the keep-out up to the north and east die edges" }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { fail "[$inst getName] lies in the keep-out" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] <= 4 && [$layer getRoutingLevel] > 0 && [overlaps $box $x1 $y1 $x2 $y2]} {
                fail "[$net getName] has a [$layer getName] shape in the keep-out"
                break
            }
        }
    }
    foreach segment [wire_segments $net] {
        lassign $segment layer sx1 sy1 sx2 sy2
        if {[$layer getRoutingLevel] <= 4 && $sx1 <= $x2 && $x1 <= $sx2 && $sy1 <= $y2 && $y1 <= $sy2} {
            fail "[$net getName] is routed on [$layer getName] in the keep-out"
            break
        }
    }
}

# PIN SIDES
# Mesh ports on their own edge, north and east clear of the keep-out; the rest on the west.
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set edge west
    if {[regexp {^([nse])_} $name -> side]} { set edge [dict get {n north s south e east} $side] }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getRoutingLevel] > 7} { fail "$name has a pin on $layer" }
            set found ""
            if {[$box yMax] == [$die yMax]} { set found north }
            if {[$box yMin] == [$die yMin]} { set found south }
            if {[$box xMax] == [$die xMax]} { set found east }
            if {[$box xMin] == [$die xMin]} { set found west }
            if {$found ne $edge} { fail "$name is on the $found edge, not the $edge edge" }
            if {$edge eq "north" && [$box xMax] > $x1} { fail "$name is above the keep-out" }
            if {$edge eq "east" && [$box yMax] > $y1} { fail "$name is beside the keep-out" }
        }
    }
}

# SRAMS
# Ten SRAMs stand upright, each pair on its port's side, with its pin edge toward the middle or its partner.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { fail "unexpected macro [$inst getName]" }
    if {![regexp {u_input_([lnesw])\W+u_sram_word([01])\W} [$inst getName] -> port word]} { fail "[$inst getName] belongs to no input unit"; continue }
    dict set macros $port$word $inst
}
if {[dict size $macros] != 10} { fail "[dict size $macros] SRAMs, not 10" }
dict for {key inst} $macros {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { fail "$key ([$inst getName]) is $orient, not upright"; continue }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$key is not fixed" }
    set port [string index $key 0]
    set partner [dict get $macros $port[expr {1 - [string index $key 1]}]]
    set partner_x [expr {([[$partner getBBox] xMin] + [[$partner getBBox] xMax]) / 2}]
    switch $port {
        n { set placed [expr {$y > $centre_y && [$box xMax] <= $x1}] }
        s { set placed [expr {$y < $centre_y}] }
        e { set placed [expr {$x > $centre_x && [$box yMax] <= $y1}] }
        w { set placed [expr {$x < $centre_x && $y < $centre_y}] }
        l { set placed [expr {$x < $centre_x && $y > $centre_y}] }
    }
    if {!$placed} { fail "$key ([$inst getName]) is not on the side of its port" }
    # R0 puts the pins on the west edge, MY on the east edge.
    set toward [expr {$orient eq "R0" ? -1 : 1}]
    set faces_middle [expr {$toward * ($centre_x - $x) > 0}]
    set faces_partner [expr {$toward * ($partner_x - $x) > 0}]
    if {!$faces_middle && !$faces_partner} { fail "$key ([$inst getName]) turns its pins away from the logic" }
}

# SCAN CHAINS
# Eight chains from scan_in to scan_out through every scan flop, balanced to one flop. A scan
# output also feeds functional logic, so only scan inputs and scan_out ports count as its loads.
proc next_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$term getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "scan_in\[$chain\] is not connected"; continue }
    set net [$term getNet]
    set length 0
    set ended 0
    while {!$ended} {
        set loads [next_loads $net]
        if {[llength $loads] != 1} { fail "chain $chain forks or stops after $length flops"; break }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { fail "chain $chain ends at $object" }
            set ended 1
        } else {
            if {[dict exists $chained [$object getName]]} { fail "chain $chain loops at [$object getName]"; break }
            dict set chained [$object getName] $chain
            incr length
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} { fail "chain $chain stops at [$object getName]"; break }
        }
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} { fail "[$inst getName] is on no chain" }
    if {[[$inst findITerm SE] getNet] eq "NULL"} { fail "[$inst getName] has no scan enable" }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "chain lengths $lengths are not balanced" }
puts "FLOORPLAN scan flops $scan_flops, chain lengths $lengths"

# ROUTING LAYERS
# Signals stay on M1 to M7; M8 and M9 carry only the supplies.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach segment [wire_segments $net] {
        set layer [lindex $segment 0]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { fail "[$net getName] is routed on [$layer getName]"; break }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        if {[llength [$net getSWires]]} { fail "signal net [$net getName] has special wires" }
    }
}

# THRESHOLD VOLTAGES
# SLVT cells are at most 32% of the standard cells, taps and fillers aside.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > 32.0} { fail [format "SLVT is %.1f%% of %d cells" $share $cells] }
puts [format "FLOORPLAN cells %d, SLVT %.1f%%" $cells $share]

# CONSTRAINTS
# OCV derates and transition limits as the timer writes them back. The aging derate is not written
# back, so it is measured as the ratio of a standard-cell arc on the worst path with and without it.
set written [file join $::env(REPORTS_DIR) floorplan_check.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set sdc [read $handle]
close $handle
if {![regexp {set_timing_derate -early 0\.95} $sdc]} { fail "no 5% early derate" }
if {![regexp {set_timing_derate (-net_delay )?-late 1\.05} $sdc]} { fail "no 5% late derate on nets" }
if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $sdc -> limit] || $limit > 90.0} { fail "data transition limit is not 90 ps" }
if {![regexp {set_max_transition -clock_path ([0-9.]+)} $sdc -> limit] || $limit > 50.0} { fail "clock transition limit is not 50 ps" }

proc worst_arc {} {
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
        set previous {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set time [get_property $point arrival]
            if {[llength $previous]} {
                lassign $previous last_pin last_time
                set inst [get_cells -quiet -of_objects $pin]
                set last_inst [get_cells -quiet -of_objects $last_pin]
                if {$inst ne "" && $last_inst ne "" && [get_full_name $inst] eq [get_full_name $last_inst]
                    && ![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                    return [list [get_full_name $last_pin] [get_full_name $pin] [expr {$time - $last_time}]]
                }
            }
            set previous [list $pin $time]
        }
    }
    error "no standard-cell arc on the 50 worst paths"
}
proc arc_delay {from to} {
    set path [lindex [find_timing_paths -path_delay max -through [get_pins $to]] 0]
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq $from} { set start [get_property $point arrival] }
        if {$name eq $to} { return [expr {[get_property $point arrival] - $start}] }
    }
}
lassign [worst_arc] from to aged
set_timing_derate -late -cell_delay 1.0
set plain [arc_delay $from $to]
set ratio [expr {$aged / $plain}]
if {$ratio < 1.1195} { fail [format "late cell derate at the slow corner is %.3f, not 1.12" $ratio] }
puts [format "FLOORPLAN late cell derate %.3f on %s" $ratio $to]

if {$failures} { error "FLOORPLAN FAIL $failures failures" }
puts "FLOORPLAN PASS"
