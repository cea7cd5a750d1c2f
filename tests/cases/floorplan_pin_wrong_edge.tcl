# A north port pin moved to the south edge
set pin [lindex [[$block findBTerm n_rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
