source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_4_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MIDDLE
# The middle is the free core between the SRAM pairs, less a halo along each of them. The copy
# fences may reach up and down past it, to the outer edges of the north and south pairs.
set halo 4.0
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set outer_bottom $top
set outer_top $bottom
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    regexp {u_input_([lnesw])\W} [$inst getName] -> port
    switch $port {
        n {
            set top [expr {min($top, double([$box yMin]) / $dbu - $halo)}]
            set outer_top [expr {max($outer_top, double([$box yMax]) / $dbu)}]
        }
        s {
            set bottom [expr {max($bottom, double([$box yMax]) / $dbu + $halo)}]
            set outer_bottom [expr {min($outer_bottom, double([$box yMin]) / $dbu)}]
        }
        e { set right [expr {min($right, double([$box xMin]) / $dbu - $halo)}] }
        w - l { set left [expr {max($left, double([$box xMax]) / $dbu + $halo)}] }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# The free area of a box: its area less the SRAMs and the keep-out that overlap it.
proc free_area {box obstacles} {
    lassign $box x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    foreach obstacle $obstacles {
        lassign $obstacle ox1 oy1 ox2 oy2
        set dx [expr {min($x2, $ox2) - max($x1, $ox1)}]
        set dy [expr {min($y2, $oy2) - max($y1, $oy1)}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area - $dx * $dy}] }
    }
    return $area
}

# COPY AREAS
set copies {a {} b {}}
set copy_area {a 0.0 b 0.0}
set compare {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^u_switch_([ab])/} [$inst getName] -> copy]} {
        dict lappend copies $copy $inst
        dict set copy_area $copy [expr {[dict get $copy_area $copy] + $area}]
    } elseif {[regexp {^u_lockstep/} [$inst getName]]} {
        lappend compare $inst
    }
}
foreach copy {a b} {
    if {![llength [dict get $copies $copy]]} { error "regions: no cell of u_switch_$copy" }
}
if {![llength $compare]} { error "regions: no cell of u_lockstep" }

# COPY REGIONS
# Copy A and copy B are fenced apart, so that one local defect cannot upset both the same way.
# Copy A takes the north half of the middle and copy B the south half, each as wide as the core
# between the west and east SRAM columns, and the compare logic takes a horizontal channel between
# them at the height of the west and east pairs' gaps. Every input unit feeds both copies: the
# north and south units reach the far copy across the channel on the vertical layers, and the
# west, local and east units split at the channel's ends. With the copies side by side and a
# vertical channel, those buses all met at the channel's two ends on the horizontal layers, and
# global routing overflowed there (runs/08_fences_at_half.rst).
# Each fence reaches out from the channel until its copy fills at most 52% of it (the SRAMs and
# the keep-out that stand in a fence are obstacles in it). The global placer keeps the other
# cells outside the fences, so a fuller fence leaves the rest of the core emptier and the other
# way round. The regions are inclusive, so the placer may put other cells in them too, and
# join_fences then adds those to the fence's group before each legalisation. With exclusive
# regions the legaliser ran for over 20 minutes and moved cells up to 131 um.
set channel 10.0
set target_fill 0.52
set centre_y [expr {($bottom + $top) / 2}]
for {set reach 0.0} {1} {set reach [expr {$reach + 0.27}]} {
    set low [expr {max($outer_bottom, $centre_y - $channel / 2 - $reach)}]
    set high [expr {min($outer_top, $centre_y + $channel / 2 + $reach)}]
    set boxes [dict create \
        a [list $left [expr {$centre_y + $channel / 2}] $right $high] \
        b [list $left $low $right [expr {$centre_y - $channel / 2}]] \
        compare [list $left [expr {$centre_y - $channel / 2}] $right [expr {$centre_y + $channel / 2}]]]
    set fills [lmap copy {a b} {expr {[dict get $copy_area $copy] / [free_area [dict get $boxes $copy] $macro_boxes]}}]
    if {max([lindex $fills 0], [lindex $fills 1]) <= $target_fill || ($low == $outer_bottom && $high == $outer_top)} break
}
foreach copy {a b} fill $fills {
    puts [format "REGION copy %s fills %.1f%% of its fence" $copy [expr {100 * $fill}]]
    if {$fill > $target_fill} { error "regions: copy $copy fills [format %.0f [expr {100 * $fill}]]% of its fence" }
}

foreach name {a b compare} {
    set box [lmap value [dict get $boxes $name] {expr {round($value * $dbu)}}]
    set region [odb::dbRegion_create $block region_$name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region group_$name]
    $region setRegionType INCLUSIVE
    if {$name eq "compare"} {
        foreach inst $compare { $group addInst $inst }
    } else {
        foreach inst [dict get $copies $name] { $group addInst $inst }
    }
    puts [format "REGION %s %.2f %.2f %.2f %.2f" $name {*}[dict get $boxes $name]]
}

write_db $::env(RESULTS_DIR)/2_5_regions.odb
