source scripts/port_timing.tcl
set views $::env(VIEWS_DIR)
set tolerance_ps 5.0
set failures 0
proc fail {message} {
    incr ::failures
    puts "VIEWS FAIL $message"
}

# WRAPPER
# The model is instantiated in a top level with the ports of the handed-off netlist.
set handle [open $views/gaillardia_rtr.v]
set netlist [read $handle]
close $handle
if {![regexp {module gaillardia_rtr \((.*?)\);} $netlist -> header]} { error "VIEWS FAIL no module gaillardia_rtr in the netlist" }
set declarations {}
set connections {}
foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header] {
    if {![regexp "\n\\s*(input|output)\\s+(\\\[\\d+:\\d+\\\]\\s*)?$name;" $netlist -> direction range]} {
        error "VIEWS FAIL no direction for port $name"
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $views/check/model_top.v
set handle [open $wrapper w]
puts $handle "module model_top ([join [lmap {name} [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header] {set name}] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  gaillardia_rtr u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# MODEL
# The late model serves setup and the early one hold, as a chip reads them.
read_liberty -max $views/gaillardia_rtr_ss.lib
read_liberty -min $views/gaillardia_rtr_ss_early.lib
read_verilog $wrapper
link_design model_top

# CONSTRAINTS
# The model's arcs hold the clock insertion delay of the block and its clock pins carry that
# delay as clock tree paths, which the timer subtracts from ideal clocks. Clocks are therefore
# propagated, from a sharp edge at their ports. Inputs arrive with the edge and outputs load
# 5 fF, as in the functional constraints.
create_clock -name clk_noc -period 1250 [get_ports clk_noc]
create_clock -name clk_safe -period 10000 [get_ports clk_safe]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk_noc [get_ports -filter "direction == input" {*_rx_* *_tx_crd_* scan_in*}]
set_output_delay 0 -clock clk_noc [get_ports -filter "direction == output" {*_tx_* *_rx_crd_* scan_out*}]
set_output_delay 0 -clock clk_safe [get_ports {safe_fatal safe_error}]
set_load 5 [all_outputs]

# COMPARISON
set block {}
set handle [open $views/check/block_ports.tsv]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] port check value
    dict set block $port,$check $value
}
close $handle
if {![dict size $block]} { fail "no block timing in block_ports.tsv" }

set model {}
foreach row [port_timing] {
    lassign $row port check value
    dict set model $port,$check $value
}

set worst {}
set counts {}
dict for {key value} $block {
    lassign [split $key ,] port check
    set group [regsub {\[.*} $port {}]
    if {![dict exists $model $key]} {
        fail "$port has $check in the block and not in the model"
        continue
    }
    set difference [expr {[dict get $model $key] - $value}]
    dict incr counts $check
    if {![dict exists $worst $group,$check] || abs($difference) > abs([lindex [dict get $worst $group,$check] 2])} {
        dict set worst $group,$check [list $value [dict get $model $key] $difference $port]
    }
    if {abs($difference) > $tolerance_ps} { fail [format "%s %s %.1f ps in the block, %.1f ps in the model" $port $check $value [dict get $model $key]] }
}
dict for {key value} $model {
    if {![dict exists $block $key]} { fail "[lindex [split $key ,] 0] has [lindex [split $key ,] 1] in the model and not in the block" }
}

# SUMMARY
# One line for each bus and check: the largest difference and its port.
set handle [open $views/check/liberty.txt w]
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] value modelled difference port
    set line [format "VIEWS liberty %-22s %-20s block %7.1f ps, model %7.1f ps, difference %5.1f ps (%s)" \
        {*}[split $key ,] $value $modelled $difference $port]
    puts $line
    puts $handle $line
}
close $handle
dict for {check count} $counts { puts "VIEWS liberty $count ports compared for $check, tolerance $tolerance_ps ps" }
if {$failures} {
    puts "VIEWS FAIL liberty, $failures findings"
    exit 1
}
puts "VIEWS PASS liberty"
