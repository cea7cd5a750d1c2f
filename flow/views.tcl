source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set views $::env(VIEWS_DIR)

# UNDRIVEN PORTS
# write_timing_model counts a port's driving cell into every arc, so the model is written from
# the functional constraints with their set_driving_cell left out.
proc set_driving_cell {args} {}
load_stage $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/gaillardia_rtr.lef

# TIMING MODEL
# The session holds only the aged slow corner, with its derates.
write_timing_model -library_name gaillardia_rtr_ss -cell_name gaillardia_rtr $views/gaillardia_rtr_ss.lib
