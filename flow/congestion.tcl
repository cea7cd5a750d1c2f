source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CONGESTION_DB)

# CONGESTION PROBE
# A global route with the routing stage's layers and adjustments but no overflow iterations,
# which takes about a minute, so that a placement can be judged before the clock tree. The
# layer table and the total overflow are in the log, and the congested cells in the report.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
global_route -allow_congestion -congestion_iterations 0 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname [file tail $::env(CONGESTION_DB)]].rpt

# OUTLINES FOR THE MAP
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc outline_line {kind box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}
set outline [open $::env(REPORTS_DIR)/congestion_[file rootname [file tail $::env(CONGESTION_DB)]].outline w]
puts $outline [outline_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $outline [outline_line macro [$inst getBBox]] }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { puts $outline [outline_line region $box] }
}
foreach obstruction [$block getObstructions] { puts $outline [outline_line keepout [$obstruction getBBox]] }
close $outline
