# ROUTED DATABASE AND ITS EXTRACTION
# Each checking or swapping session of the ECO stage starts from the routed database of one
# round and the extraction of the routed block, at its own corner.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
