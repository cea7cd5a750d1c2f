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
set_global_routing_layer_adjustment M6-M7 0.20
global_route -allow_congestion -congestion_iterations 0 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname [file tail $::env(CONGESTION_DB)]].rpt
