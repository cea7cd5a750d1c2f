source constraints/func.sdc

# SCAN ENABLE
# The flow times scan_en as a free input, so that the shift paths into every SI pin get hold
# repair. Hold does not depend on the period, so this covers shift mode too, and sign-off still
# reads func.sdc and shift.sdc with their case analysis.
unset_case_analysis [get_ports scan_en]
set scan_outside [at_mean_arrival clk_noc]
set_input_delay {*}$scan_outside -max 450 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

