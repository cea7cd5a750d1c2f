# The keep-out taken from the core's north-east corner, 2.16 um short of the north and east die edges
set side [expr {round(25.0 * $dbu)}]
set corner [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$corner
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$corner
}
