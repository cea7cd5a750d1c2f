source $::env(FLOW_DIR)/setup.tcl
set mode $::env(TIMING_MODE)
set corner $::env(FLOW_CORNER)
set database $::env(TIMING_ODB)
set spef $::env(TIMING_SPEF)
file mkdir $::env(TIMING_DIR)
set report_file [file join $::env(TIMING_DIR) ${mode}_$corner.rpt]
file delete -force $report_file

proc section {title lines} {
    set handle [open $::report_file a]
    puts $handle "== $title"
    foreach line $lines { puts $handle $line }
    close $handle
}

proc stop {message} {
    section RESULT [list "TIMING $::mode $::corner FAIL $message"]
    puts "TIMING $::mode $::corner FAIL $message"
    exit 1
}

# INPUTS
foreach path [list $database $spef] {
    if {![file readable $path]} { stop "missing file $path" }
}

# DATABASE AND PARASITICS
read_db $database
read_parasitics $spef
# A driver whose net has no load has no wire either, so only loaded nets must be annotated.
set annotation [file join $::env(TIMING_DIR) ${mode}_${corner}_parasitics.txt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "no parasitic annotation report"
}
set block [ord::get_db_block]
set loaded {}
foreach name [regexp -all -inline -line {^ \S+$} $text] {
    set name [string trim $name]
    set net NULL
    if {[set term [$block findITerm $name]] ne "NULL"} {
        set net [$term getNet]
    } elseif {[set term [$block findBTerm $name]] ne "NULL"} {
        set net [$term getNet]
    } else {
        lappend loaded $name
        continue
    }
    if {$net eq "NULL"} continue
    set loads 0
    foreach term [$net getBTerms] { incr loads [expr {[$term getIoType] eq "OUTPUT"}] }
    foreach term [$net getITerms] { incr loads [$term isInputSignal] }
    if {$loads > 0} { lappend loaded $name }
}
set unloaded [expr {$unannotated + $partial - [llength $loaded]}]
section "PARASITICS $mode $corner" [list "TIMING $mode $corner parasitics [llength $loaded] loaded nets not or partly annotated, $unloaded unloaded nets without wire"]
set findings {}
if {[llength $loaded]} { lappend findings "[llength $loaded] loaded nets not or partly annotated, first [lindex $loaded 0]" }

# CONSTRAINTS
# Port budgets count from the built tree, so the mode's SDC is read after the parasitics.
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/$mode.sdc
if {[catch read_constraints message]} { stop $message }

# APPLIED LIMITS
# Derates, uncertainty and transition limits as the timer writes them back, against the
# specification's values. The kit's own transition limit comes from constraints/kit_limits.tcl.
set written [file join $::env(TIMING_DIR) ${mode}_$corner.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set sdc [read $handle]
close $handle
set applied [list [format "kit default_max_transition %.1f ps (tightest of the loaded Liberty files)" $::kit_max_transition_ps]]
foreach line [split $sdc \n] {
    if {[regexp {^set_(timing_derate|clock_uncertainty|max_transition)} $line]} { lappend applied $line }
}
section "APPLIED $mode $corner" $applied

if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $sdc -> limit] || $limit > min(90.0, $::kit_max_transition_ps)} {
    lappend findings "data transition limit above 90 ps or the kit's"
}
if {![regexp {set_max_transition -clock_path ([0-9.]+)} $sdc -> limit] || $limit > min(50.0, $::kit_max_transition_ps)} {
    lappend findings "clock transition limit above 50 ps or the kit's"
}
# A derate that covers cells and nets alike is written back without -cell_delay or -net_delay.
if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $sdc -> early] || $early > 0.95} { lappend findings "early derate above 0.95" }
set late_cell [expr {$corner eq "SS" ? 1.12 : 1.05}]
if {![regexp -line {^set_timing_derate (-cell_delay )?-late ([0-9.]+)$} $sdc -> kind late] || $late < $late_cell} {
    lappend findings "late cell derate below $late_cell"
}
if {![regexp -line {^set_timing_derate (-net_delay )?-late ([0-9.]+)$} $sdc -> kind late] || $late < 1.05} { lappend findings "late net derate below 1.05" }
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach {side least} {setup 40.0 hold 10.0} {
        if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) $name" $sdc -> value] || $value < $least} {
            lappend findings "$name $side uncertainty below $least ps"
        }
    }
}

# CLOCK
# The mean register clock arrival that the port budgets count from, the spread of the register
# clock latencies and the transition at the clock pin under the SDC's driving cell.
set lines {}
foreach clock {clk_noc clk_safe} {
    set port [get_ports $clock]
    set slew [get_property $port slew_max]
    lappend lines [format "TIMING %s %s clock %s mean register arrival %.1f ps, transition at the pin %.1f ps" \
        $mode $corner $clock [mean_clock_arrival $clock] $slew]
}
section "CLOCK $mode $corner" $lines
report_clock_latency >> $report_file

# SLACK
# Setup is judged at the aged slow corner only, hold at both corners.
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set summary {}
foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    set line [format "TIMING %s %s %s worst %.1f ps, total %.3f ns, %d violating endpoints" \
        $mode $corner $check $worst [expr {$total / 1000.0}] $count]
    lappend summary $line
    if {$count > 0} { lappend findings "$count $check violations" }
    section "[string toupper $check] $mode $corner" [list $line]
    report_checks -path_delay $side -group_path_count 20 -format end -digits 1 >> $report_file
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
}

# TRANSITION
set count [sta::max_slew_violation_count]
set line [format "TIMING %s %s transition %d pins over their limit" $mode $corner $count]
lappend summary $line
if {$count > 0} { lappend findings "$count transition violations" }
section "TRANSITION $mode $corner" [list $line]
report_check_types -max_slew -violators >> $report_file

# VERDICT
foreach line $summary { puts $line }
if {[llength $findings]} { stop [join $findings {, }] }
section RESULT [list "TIMING $mode $corner PASS"]
puts "TIMING $mode $corner PASS"
