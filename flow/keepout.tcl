source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# MONITOR KEEP-OUT
# The chip's process and aging monitor takes a 25 um square at the north-east corner of the die.
# The square takes in the pin margin, so that the monitor's wiring can reach it on M1 to M4
# across the north and east die edges.
set size [expr {round(25.0 * $dbu)}]
set x1 [expr {[$die xMax] - $size}]
set y1 [expr {[$die yMax] - $size}]
set x2 [$die xMax]
set y2 [$die yMax]

# ROWS
# Rows are cut back to the keep-out's edge, so that no tap, filler or rail is made inside it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMax] <= $x1} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($x1 - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# ROUTING OBSTRUCTIONS
# The placement blockage is added after global placement, because the placer counts a blockage's
# area inside every fence.
foreach name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $name] $x1 $y1 $x2 $y2
}
puts [format "KEEPOUT %.3f %.3f %.3f %.3f" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

write_db $::env(RESULTS_DIR)/2_2_keepout.odb
