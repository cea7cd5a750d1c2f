# A signal pin raised to M8, which carries power only
set pin [lindex [[$block findBTerm s_rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[$block getTech] findLayer M8] {*}$coordinates
