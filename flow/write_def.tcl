read_db $::env(RESULTS_DIR)/3_3_repair.odb
write_def $::env(RESULTS_DIR)/3_3_repair.def
