source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTED DATABASE
# Written before the extraction, which drops the router's patches (the short pieces of metal
# that meet the minimum area and the via enclosures) from the block: a database written after
# it failed 17,206 minimum-area items on M2 in the routing check and 19,687 V1-in-M2 enclosure
# markers in DRC, on a route that the router had left without a marker (runs/17).
write_db $::env(ECO_OUTPUT)

# PARASITICS
# The routed block's extraction from the kit's rules, which every ECO round reads: the swaps of
# the rounds change no wire.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUTPUT)].spef
