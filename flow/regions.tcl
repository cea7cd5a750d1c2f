source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_4_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MIDDLE
# The middle is the free core east of the north and south pairs and west of the east pair, less a
# halo along each, and between the north and south pairs' outer edges. The compare channel is
# centred between the pairs' inner edges.
set halo 4.0
set core [$block getCoreArea]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set outer_bottom $top
set outer_top $bottom
set pairs_east [expr {double([$core xMin]) / $dbu}]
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
            set pairs_east [expr {max($pairs_east, double([$box xMax]) / $dbu + $halo)}]
        }
        s {
            set bottom [expr {max($bottom, double([$box yMax]) / $dbu + $halo)}]
            set outer_bottom [expr {min($outer_bottom, double([$box yMin]) / $dbu)}]
            set pairs_east [expr {max($pairs_east, double([$box xMax]) / $dbu + $halo)}]
        }
        e { set right [expr {min($right, double([$box xMin]) / $dbu - $halo)}] }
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
# Copy A takes the north part of the middle east of the north pair, and copy B the south part east
# of the south pair, each from its pair's outer edge to the compare channel, which runs between
# them at the height of the west and east pairs' gaps. Every input unit feeds both copies: the
# north, south, west and local units from the free area west of the fences, and the east unit
# from the fences' east ends. Each fence lies on one side of its pair, so no bus of a copy has to
# cross an SRAM, whose obstructions reach M4, and the pairs' channel mouths open onto the units'
# own area. Fences that wrapped round the pairs left the detailed router's markers at the mouths
# (runs/12_pairs_west.rst).
# A fence may be at most 52% full of its copy (the SRAMs and the keep-out that stand in it are
# obstacles). The regions are inclusive, so the placer may put other cells in them too, and
# join_fences then adds those to the fence's group before each legalisation. With exclusive
# regions the legaliser ran for over 20 minutes and moved cells up to 131 um.
set channel 10.0
set target_fill 0.52
set centre_y [expr {($bottom + $top) / 2}]
set boxes [dict create \
    a [list $pairs_east [expr {$centre_y + $channel / 2}] $right $outer_top] \
    b [list $pairs_east $outer_bottom $right [expr {$centre_y - $channel / 2}]] \
    compare [list $pairs_east [expr {$centre_y - $channel / 2}] $right [expr {$centre_y + $channel / 2}]]]
foreach copy {a b} {
    set fill [expr {[dict get $copy_area $copy] / [free_area [dict get $boxes $copy] $macro_boxes]}]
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
