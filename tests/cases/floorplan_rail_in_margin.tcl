# A VSS rail on M2 run on from the core edge through the pin margin to the east die edge, under the keep-out
set swire [lindex [[$block findNet VSS] getSWires] 0]
set y [expr {[$die yMax] - round(10.0 * $dbu)}]
odb::dbSBox_create $swire [$tech findLayer M2] [$core xMax] $y [$die xMax] [expr {$y + round(0.018 * $dbu)}] STRIPE
