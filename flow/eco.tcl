set results $::env(RESULTS_DIR)
set logs $::env(ECO_LOGS)
set threads $::env(ECO_THREADS)

# SESSIONS
# Each session loads one corner, so the repair and the checks run as OpenROAD sessions of their own.
proc session_command {log script corner sdc settings} {
    list env FLOW_CORNER=$corner FLOW_SDC=$sdc {*}$settings \
        openroad -no_init -no_splash -threads $::threads -exit -log $log $::env(FLOW_DIR)/$script
}

proc session {name script corner sdc args} {
    set start [clock seconds]
    exec {*}[session_command $::logs/$name.log $script $corner $sdc $args] > /dev/null 2>@ stderr
    puts [format "ECO %s took %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
    report_lines $::logs/$name.log
}

proc report_lines {log} {
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[string match "ECO *" $line]} { puts "  $line" }
    }
    close $handle
}

# CHECKS
# Setup, hold, slew, capacitance and fanout in both sign-off modes at the aged slow corner, the
# typical corner and the fast corner, on the extracted parasitics. Two sessions run at a time,
# to stay within memory. A session that ends without its verdict counts as a failure.
proc checks {round database spef {lists ""}} {
    set passed 1
    set settings [list ECO_INPUT=$database ECO_SPEF=$spef]
    if {$lists ne ""} { lappend settings ECO_LISTS=$lists }
    foreach corner {SS TT FF} {
        set pipes {}
        foreach mode {func shift} {
            set log $::logs/5_3_eco_${round}_check_${mode}_$corner.log
            set command [session_command $log eco_check.tcl $corner constraints/$mode.sdc $settings]
            lappend pipes [open "|$command >& /dev/null" w] $log
        }
        foreach {pipe log} $pipes {
            catch {close $pipe}
            set verdict "ECO CHECK [file tail $log] no verdict: fail"
            set handle [open $log]
            foreach line [split [read $handle] \n] {
                if {[string match "ECO CHECK *" $line]} { set verdict $line }
                if {[string match "ECO compare*" $line] || [string match "ECO SRAM*" $line]} { puts "  $line" }
            }
            close $handle
            puts "  $verdict"
            if {![string match "* pass" $verdict]} { set passed 0 }
        }
    }
    return $passed
}

# INPUT PARASITICS
session 5_3_eco_0_extract eco_extract.tcl SS constraints/flow.sdc ECO_INPUT=$results/5_2_route.odb \
    ECO_OUTPUT=$results/5_3_eco_0.odb
set database $results/5_3_eco_0.odb
set spef $results/5_3_eco_0.spef

# REPAIR AND ROUTE
# One round of repair with routing, on the routed database and its extraction (flow/eco_repair.tcl):
# electrical, setup and hold repair at SS, larger launch registers and clock buffers, and buffers
# on the fast corner's hold endpoints, chosen from the checks of the routed block. The changed
# nets are routed again and the block is extracted again.
# ECO_REPAIR = hold makes only the buffers on the fast corner's hold endpoints; 0 leaves this
# round out.
if {$::env(ECO_REPAIR) ne "0"} {
    puts "ECO repair round"
    foreach path [glob -nocomplain $results/5_3_eco_r.*] { file delete $path }
    checks r $database $spef $results/5_3_eco_r
    # The layer check exits with an error when it lists a net, so only its list counts.
    set clock_list $results/5_3_eco_r.clock_layers
    catch {exec env CHECK_DB=$database CHECK_LIST=$clock_list openroad -no_init -no_splash -threads 2 -exit \
        -log $logs/5_3_eco_r_clock_layers.log [file dirname $::env(FLOW_DIR)]/scripts/clock_layers.tcl > /dev/null 2>@ stderr}
    if {![file exists $clock_list]} { error "ECO repair round: the clock layer check wrote no list" }
    set handle [open $clock_list]
    puts "  ECO clock layers: [llength [regexp -all -inline -line {^\S.*$} [read $handle]]] nets with wire below M6 away from their pins"
    close $handle
    set routed $results/5_3_eco_r_routed.odb
    set stopped [file rootname $routed]_stopped.odb
    set failed [catch {session 5_3_eco_r_repair eco_repair.tcl SS constraints/flow.sdc ECO_INPUT=$database \
        ECO_SPEF=$spef ECO_LISTS=$results/5_3_eco_r ECO_OUTPUT=$routed} message]
    # A router that stopped on a pin without an access point left its database with the stuck
    # pins' wires taken off; a new session routes from it, twice at most.
    for {set retry 1} {$failed && [file exists $stopped] && $retry <= 2} {incr retry} {
        puts "ECO repair round: router stopped ($message), routing again in a new session"
        file rename -force $stopped $results/5_3_eco_r_retry.odb
        set failed [catch {session 5_3_eco_r_route_$retry eco_route.tcl SS constraints/flow.sdc \
            ECO_INPUT=$results/5_3_eco_r_retry.odb ECO_OUTPUT=$routed} message]
    }
    if {$failed} { error "ECO repair round failed: $message" }
    session 5_3_eco_r_extract eco_extract.tcl SS constraints/flow.sdc ECO_INPUT=$routed \
        ECO_OUTPUT=$results/5_3_eco_r.odb
    set database $results/5_3_eco_r.odb
    set spef $results/5_3_eco_r.spef
}

# ROUNDS
# Each round lists the cells on failing hold paths at the fast corner, then swaps threshold
# voltages at the slow corner (flow/eco_swap.tcl). A swap keeps the footprint and the pins, so
# no net is routed again and the extraction stays valid. The rounds end when every check holds,
# or at the limit.
set passed 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    puts "ECO round $round"
    if {[checks [expr {$round - 1}] $database $spef]} {
        set passed 1
        break
    }
    set cells $results/5_3_eco_$round.hold_cells
    file delete $cells
    session 5_3_eco_${round}_fast eco_swap.tcl FF constraints/flow.sdc ECO_INPUT=$database \
        ECO_SPEF=$spef ECO_HOLD_CELLS=$cells
    session 5_3_eco_${round}_slow eco_swap.tcl SS constraints/flow.sdc ECO_INPUT=$database \
        ECO_SPEF=$spef ECO_HOLD_CELLS=$cells ECO_OUTPUT=$results/5_3_eco_$round.odb
    set database $results/5_3_eco_$round.odb
}
if {!$passed} {
    puts "ECO final checks after the last round"
    set passed [checks [expr {$round - 1}] $database $spef]
}

# RESULT
# The last routed database goes on to the finish stage either way, and sign-off judges it.
file copy -force $spef $results/5_3_eco.spef
file copy -force $database $results/5_3_eco.odb
puts [expr {$passed ? "ECO every check holds" : "ECO checks still fail after $::env(ECO_ROUNDS) rounds"}]
