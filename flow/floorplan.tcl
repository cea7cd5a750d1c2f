source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESISED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# SCAN FLOPS
# scan_replace crashes on this kit, so every plain flop is swapped for its scan twin here. The scan
# flop has only QN, as the flop it replaces does. SE and SI are joined after global placement, so that
# scan_en does not reach ten thousand pins while the placer repairs its nets. The swap runs before the
# constraints are read, because the timer's updates make it a hundred times slower.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    incr swapped
}
puts "FLOORPLAN scan flops $swapped"

# Only clk_noc flops may be on the chains, and every one of them must be.
read_constraints
foreach cell [all_registers -clock clk_safe -cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} { error "floorplan: clk_safe flop [get_name $cell] was swapped" }
}
foreach cell [all_registers -clock clk_noc -cells] {
    set name [get_property $cell ref_name]
    if {![regexp {^(SDFH|DFFASRHQN|fakeregfile)} $name]} { error "floorplan: clk_noc flop [get_name $cell] ($name) has no scan twin" }
}

# OUTLINE
# The outline is frozen with the RTL. It is sized for the RTL of 6173463 as a square core at 46%
# of the synthesised cells and SRAMs (9,068.8 and 2,340.8 um2), rounded up to whole rows (583 rows,
# 157.41 um), with a margin for the pins, and it stays so whatever a later synthesis gives. The
# starting utilisation is printed for the record.
set row_height 0.270
set side [expr {583 * $row_height}]
set margin 2.16
set die [expr {$side + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die $die" \
    -core_area "$margin $margin [expr {$margin + $side}] [expr {$margin + $side}]"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.1f um2 macros %.1f um2 core %.3f um square die %.3f um utilisation %.2f%%" \
    $cell_area $macro_area $side $die [expr {100 * ($cell_area + $macro_area) / $side / $side}]]

# TIE CELLS
# Synthesis leaves one tie cell for every constant, so each load gets its own.
foreach cell [get_lib_cells */TIE*x1_ASAP7_75t_*] {
    set port [expr {[string match TIEHI* [get_name $cell]] ? "H" : "L"}]
    if {[llength [get_cells -quiet -filter "ref_name == [get_name $cell]" *]]} {
        repair_tie_fanout -separation 1.0 [get_name $cell]/$port
    }
}
# The new tie cells stand at their loads' origins, so they wait for global placement.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus UNPLACED }
}

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
