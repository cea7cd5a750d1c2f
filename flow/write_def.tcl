read_db $::env(RESULTS_DIR)/3_2_place.odb
write_def $::env(RESULTS_DIR)/3_2_place.def
