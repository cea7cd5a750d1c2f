source /opt/signoff/sdc.tcl
set sdc_mode func

# CLK_NOC
create_clock -name clk_noc -period 1250 [get_ports clk_noc]
set_clock_uncertainty -setup 40 [get_clocks clk_noc]
set_clock_uncertainty -hold 10 [get_clocks clk_noc]

# CLK_SAFE
create_clock -name clk_safe -period 10000 [get_ports clk_safe]
set_clock_uncertainty -setup 40 [get_clocks clk_safe]
set_clock_uncertainty -hold 10 [get_clocks clk_safe]

# SCAN ENABLE
# Functional mode: scan_en is tied low by the system, so shift paths and the clock-gate test pins are out of this mode.
set_case_analysis 0 [get_ports scan_en]

# INTERFACES
source constraints/interface.tcl
