# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_noc clk_safe}]
set_load 5 [all_outputs]

# KIT LIMITS AND DERATES
source constraints/kit_limits.tcl

# LINK PORTS
set outside [at_mean_arrival clk_noc]
foreach {side budget} {n 550 s 550 e 550 w 550 l 450} {
    set inputs [get_ports "${side}_rx_valid ${side}_rx_vc* ${side}_rx_flit* ${side}_tx_crd_valid ${side}_tx_crd_vc*"]
    set outputs [get_ports "${side}_tx_valid ${side}_tx_vc* ${side}_tx_flit* ${side}_rx_crd_valid ${side}_rx_crd_vc*"]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# SCAN PORTS
# The scan multiplexer sits inside each flop, so the scan input is timed in every mode.
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SAFETY OUTPUTS
set safe_outside [at_mean_arrival clk_safe]
set_output_delay {*}$safe_outside -max 4000 [get_ports {safe_fatal safe_error}]
set_output_delay {*}$safe_outside -min 0 [get_ports {safe_fatal safe_error}]

# RESETS
set_input_delay -clock clk_noc 0 [get_ports rst_noc_n]
set_input_delay -clock clk_safe 0 [get_ports rst_safe_n]
# Both resets assert asynchronously and reach only their own synchroniser, so each is held to
# one clk_noc period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_noc_n rst_safe_n}]
set_false_path -hold -from [get_ports {rst_noc_n rst_safe_n}]

# SAFETY CROSSINGS
# The first stage of each clk_safe synchroniser is the clk_safe register that a clk_noc register feeds.
set noc_clock_pins {}
foreach pin [all_registers -clock clk_noc -clock_pins] { dict set noc_clock_pins [get_full_name $pin] 1 }
set first_stages {}
foreach pin [all_registers -clock clk_safe -data_pins] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[dict exists $noc_clock_pins [get_full_name $start]]} { lappend first_stages $pin; break }
    }
}
# In shift mode scan_en holds every synchroniser input low, so nothing crosses.
if {![llength $first_stages] && $sdc_mode eq "func"} { error "interface.tcl: no clk_safe synchroniser found" }
if {[llength $first_stages]} {
    # The fault and error levels are static for many clk_noc cycles and cross through two-flop
    # synchronisers, so the path is held to one clk_noc period and has no hold check.
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_noc] -to $first_stages
    set_false_path -hold -from [get_clocks clk_noc] -to $first_stages
}
