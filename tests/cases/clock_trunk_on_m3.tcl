# The clk_noc trunk gets 20 um of M3 between the west pin and the middle, far from any of its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [[$block findBTerm clk_noc] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} { $encoder begin [odb::dbWire_create $net] } else { $encoder append $wire }
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint [expr {40 * $dbu}] [expr {70 * $dbu}]
$encoder addPoint [expr {40 * $dbu}] [expr {90 * $dbu}]
$encoder end
