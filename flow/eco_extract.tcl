source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The routed block's extraction from the kit's rules, which every ECO round reads: the swaps of
# the rounds change no wire.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUTPUT)].spef

write_db $::env(ECO_OUTPUT)
