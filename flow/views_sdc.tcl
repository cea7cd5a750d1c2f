source $::env(FLOW_DIR)/setup.tcl
set mode $::env(VIEWS_MODE)

# DATABASE AND PARASITICS
read_db $::env(VIEWS_ODB)
read_parasitics $::env(VIEWS_SPEF)

# CONSTRAINTS
# The mode's constraints as the timer holds them at the aged slow corner, with the port budgets
# counted from the built tree, so that the file reads without the project's Tcl.
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/$mode.sdc
read_constraints
write_sdc -no_timestamp $::env(VIEWS_DIR)/gaillardia_rtr_$mode.sdc
