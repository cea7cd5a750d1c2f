source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_common.tcl
set ::clock_tree_built 1

# DETAILED ROUTE AFTER A STOP
# A new session routes the database that the repair session wrote when its router stopped on a
# pin without an access point, with the wires of the stuck pins' nets taken off
# (flow/route_common.tcl, eco_detailed_route).
load_stage $::env(ECO_INPUT)
set_routing_layers -signal M2-M7 -clock M6-M7
eco_detailed_route [ord::get_db_block] $::env(REPORTS_DIR) 5_3_eco $::env(ECO_OUTPUT)
