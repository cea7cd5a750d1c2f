source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_6_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT DENSITY
# The target density must stay above the fill of the copy fences, with room for the placer's padding.
set density 0.60
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set area 0.0
    foreach inst [$region getRegionInsts] {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }
    set density [expr {max($density, min(0.90, 1.25 * $area / ([$box getDX] * double([$box getDY]))))}]
}
puts [format "PLACE density %.2f" $density]

# GLOBAL PLACEMENT
# Two timing updates in place of six keep the placer's virtual repair within minutes. CI places
# without them (FLOW_PLACE_TIMING is 0), which saves about a quarter of an hour.
if {$::env(FLOW_PLACE_TIMING)} {
    global_placement -timing_driven -density $density -timing_driven_net_reweight_overflow {64 29}
} else {
    global_placement -density $density
}

# SCAN CHAINS
# The scan flops are ordered along a serpentine of horizontal bands and cut into eight chains of
# equal length. SDFH has only QN, so each stage inverts the shifted data.
set scan_enable [[$block findBTerm scan_en] getNet]
set chains 8
set bands 32
set die [$block getDieArea]
set band_height [expr {double([$die dy]) / $bands}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
}
# lsort is stable, so the second sort keeps each band in the order of the first.
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} { error "scan: only $count scan flops" }

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $term connect $net
    }
    return $net
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index 2]
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $scan_enable
        set net [output_net $inst]
    }

    # The RTL ties each scan output low. The tie is dropped when nothing else reads it.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    lappend lengths [expr {$last - $first + 1}]
}
puts "SCAN chains $chains lengths $lengths"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. The resizer takes many minutes on one net of that
# size, so a two-level tree is built here: a buffer for each bin of loads, then one for each group
# of those, placed at the centre of what they drive.
proc buffer_bins {net bins master prefix} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set size [expr {double([$die dx]) / $bins}]
    set groups {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        dict lappend groups [expr {int($x / $size)}],[expr {int($y / $size)}] $term
    }
    set index 0
    dict for {bin terms} $groups {
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_net_$index]
        set sum_x 0
        set sum_y 0
        foreach term $terms {
            lassign [[$term getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $term disconnect
            $term connect $output
        }
        $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        incr index
    }
    return $index
}
set leaves [buffer_bins $scan_enable 16 [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] scan_en_leaf]
set branches [buffer_bins $scan_enable 4 [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] scan_en_branch]
puts "SCAN enable tree $branches branches, $leaves leaves"

# PORT BUFFERS
buffer_ports -inputs -outputs

# KEEP-OUT BLOCKAGE
set keepout [[lindex [$block getObstructions] 0] getBBox]
odb::dbBlockage_create $block [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]

# LEGALISATION
# Buffers that the placer's own repair adds are not legal yet, and some stand in the keep-out.
# Cells of the placer's repair that stand inside a fence they do not belong to may have to
# move half a fence's width and more, beyond the legaliser's default reach of 27 um.
join_fences
detailed_placement -max_displacement {80 80}

# CONSTRAINED
# An endpoint without a check, or an input without a delay, stops the flow.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks]} {
    error "global_place: check_setup found unconstrained or unclocked paths"
}

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
