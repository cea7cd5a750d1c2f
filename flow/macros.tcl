source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_3_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set origin_x [expr {double([$core xMin]) / $dbu}]
set origin_y [expr {double([$core yMin]) / $dbu}]
set side [expr {double([$core dx]) / $dbu}]
set keepout [expr {double([[[lindex [$block getObstructions] 0] getBBox] getDX]) / $dbu}]

# SRAM PAIRS
# Each input unit owns two SRAMs, one a codeword half. Found by name, since the netlist may flatten the wrapper.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_input_([lnesw])\W+u_sram_word([01])\W} [$inst getName] -> port word]} {
        error "macros: [$inst getName] belongs to no input unit"
    }
    dict set macros $port$word $inst
}
if {[dict size $macros] != 10} { error "macros: found [dict size $macros] SRAMs, expected 10" }
set master [[dict get $macros n0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# PLACEMENT
# All pins of the SRAM are on its left edge, so R0 faces west and MY faces east. A strip between
# each pair and the core edge holds the pin registers. The north and south pairs face each other
# across a channel for their decoders, which opens toward the middle. The east pair and the west
# column stand upright against their edge and face the middle, with the gap of the east pair and
# the gap between the west and local pairs at the height of the compare channel, so that those
# units reach both copies alike.
set strip 10.0
set channel 12.0
set gap 2.0
set pair_width [expr {2 * $width + $channel}]
set north_x [expr {($side - $keepout) / 2 - $pair_width / 2}]
set south_x [expr {$side / 2 - $pair_width / 2}]
set east_y [expr {$side / 2 - $height - $gap / 2}]
set west_y [expr {$side / 2 - 3.0 - 2 * $height - $gap}]
set places [dict create \
    n0 [list $north_x [expr {$side - $strip - $height}] MY] \
    n1 [list [expr {$north_x + $width + $channel}] [expr {$side - $strip - $height}] R0] \
    s0 [list $south_x $strip MY] \
    s1 [list [expr {$south_x + $width + $channel}] $strip R0] \
    e0 [list [expr {$side - $strip - $width}] [expr {$east_y + $height + $gap}] R0] \
    e1 [list [expr {$side - $strip - $width}] $east_y R0] \
    w0 [list $strip [expr {$west_y + $height + $gap}] MY] \
    w1 [list $strip $west_y MY] \
    l0 [list $strip [expr {$side / 2 + 3.0 + $height + $gap}] MY] \
    l1 [list $strip [expr {$side / 2 + 3.0}] MY]]

dict for {key place} $places {
    lassign $place x y orient
    set x [expr {$origin_x + round($x / 0.054) * 0.054}]
    set y [expr {$origin_y + round($y / 0.270) * 0.270}]
    set inst [dict get $macros $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# LEGALITY
# Every SRAM is upright, inside the core, clear of the keep-out and of every other SRAM.
set keepout_box [[lindex [$block getObstructions] 0] getBBox]
set boxes {}
dict for {key inst} $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { error "macros: $key is [$inst getOrient], not upright" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: $key lies outside the core"
    }
    foreach other [concat [list $keepout_box] $boxes] {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macros: $key overlaps another SRAM or the keep-out"
        }
    }
    lappend boxes $box
    puts [format "MACRO %s %s %.3f %.3f %s" $key [$inst getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

write_db $::env(RESULTS_DIR)/2_4_macros.odb
