source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_4_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MIDDLE
# The middle is the free core between the SRAM pairs, less a halo along each of them.
set halo 4.0
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    regexp {u_input_([lnesw])\W} [$inst getName] -> port
    switch $port {
        n { set top [expr {min($top, double([$box yMin]) / $dbu - $halo)}] }
        s { set bottom [expr {max($bottom, double([$box yMax]) / $dbu + $halo)}] }
        e { set right [expr {min($right, double([$box xMin]) / $dbu - $halo)}] }
        w - l { set left [expr {max($left, double([$box xMax]) / $dbu + $halo)}] }
    }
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
# They share the middle between them, and the compare logic takes the channel at the centre.
# The regions are inclusive, so the placer may put other cells in them too, and join_fences then
# adds those to the fence's group before each legalisation. With exclusive regions the legaliser
# ran for over 20 minutes and moved cells up to 131 um.
set channel 10.0
set centre_x [expr {($left + $right) / 2}]
set boxes [dict create \
    a [list $left $bottom [expr {$centre_x - $channel / 2}] $top] \
    b [list [expr {$centre_x + $channel / 2}] $bottom $right $top] \
    compare [list [expr {$centre_x - $channel / 2}] $bottom [expr {$centre_x + $channel / 2}] $top]]
set region_area [expr {($centre_x - $channel / 2 - $left) * ($top - $bottom)}]
foreach copy {a b} {
    set fill [expr {[dict get $copy_area $copy] / $region_area}]
    puts [format "REGION copy %s fills %.1f%% of its fence" $copy [expr {100 * $fill}]]
    if {$fill > 0.70} { error "regions: copy $copy fills [format %.0f [expr {100 * $fill}]]% of its fence" }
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
