source /opt/signoff/sdc.tcl
set sdc_mode shift

# CLK_NOC
# Scan shift runs every clock at 100 MHz.
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
set_clock_uncertainty -setup 40 [get_clocks clk_noc]
set_clock_uncertainty -hold 10 [get_clocks clk_noc]

# CLK_SAFE
create_clock -name clk_safe -period 10000 [get_ports clk_safe]
set_clock_uncertainty -setup 40 [get_clocks clk_safe]
set_clock_uncertainty -hold 10 [get_clocks clk_safe]

# SCAN ENABLE
# Shift mode: the tester holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# INTERFACES
source constraints/interface.tcl
