source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_6_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT DENSITY
# The target density must stay above the fill of the copy fences, with room for the placer's padding
# and for the cells that its timing-driven repair adds. At 0.64 against fences about 59% full in
# the placer's count, that repair made the fences infeasible and the placement diverged.
set density $::env(FLOW_PLACE_DENSITY)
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
# without them (FLOW_PLACE_TIMING is 0), which saves about a quarter of an hour. With
# FLOW_PLACE_ROUTABILITY at 1 the placer also inflates cells where its congestion estimate is high.
# On this design the target density outside the fences rose from 0.70 to 0.77 while the fences'
# stayed at 0.70 (GPL-0057), so the inflation seems to act outside the fences only.
set options [list -density $density]
if {$::env(FLOW_PLACE_TIMING)} { lappend options -timing_driven -timing_driven_net_reweight_overflow {64 29} }
if {$::env(FLOW_PLACE_ROUTABILITY)} { lappend options -routability_driven }
global_placement {*}$options

# FENCE MEMBERSHIP OF THE PLACER'S REPAIR
# The timing-driven passes keep the buffers of the resizer's repair, but the resizer puts them in
# no group, so the placer spreads them over the whole core: 5,558 of them stood outside their
# copy's or the compare's fence, and the legaliser pulled them to the fence's nearest edge, up to
# 83 um, where they piled up. They join their fence here, at its nearest point, and a second
# placement from these positions, with neither timing-driven nor routability-driven passes,
# spreads each fence again (50 s). On the same first placement the legalised half-perimeter wire
# fell from 757,199 to 647,962 um, no 10 um square stood over 75% after the placement stage
# (14 before, up to 87%), and setup was met after it (-10.4 ps before) (runs/16_fence_spread.rst).
join_fences
global_placement -skip_initial_place -density $density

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
# size, so a three-level tree is built here: a buffer for each bin of loads, then one for each group
# of those, then a root, each placed at the centre of what it drives.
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
# One root buffer drives the branches from their centre. Without it the port's buffer drove all
# four across the core, with about 1.1 ns of slew at the branches.
buffer_bins $scan_enable 1 [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] scan_en_root
puts "SCAN enable tree one root, $branches branches, $leaves leaves"

# PORT BUFFERS
buffer_ports -inputs -outputs

# KEEP-OUT BLOCKAGE
set keepout [[lindex [$block getObstructions] 0] getBBox]
odb::dbBlockage_create $block [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]

# LEGALISATION
# Buffers that the placer's own repair adds are not legal yet, and some stand in the keep-out.
# The database before legalisation is kept beside the stage's, for the legaliser's diagnosis.
write_db $::env(RESULTS_DIR)/3_1_global_place_unlegal.odb
legalise

# CONSTRAINED
# An endpoint without a check, or an input without a delay, stops the flow.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks]} {
    error "global_place: check_setup found unconstrained or unclocked paths"
}

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
