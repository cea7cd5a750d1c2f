source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set output [file rootname $::env(ECO_OUTPUT)]

# OLD WIRES
# Every net whose pins changed or moved in this round loses its wire, and the detailed router
# routes it again along its new global route.
set changed {}
if {[file exists $::env(ECO_CHANGED)]} { set changed [lsort -unique [read_names $::env(ECO_CHANGED)]] }
proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}
puts "ECO [destroy_wires $block $changed] wires removed of [llength $changed] changed nets"

# DETAILED ROUTE
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net
# that this round did not touch. That net loses its wire too, and the route is run again.
if {[llength $changed]} {
    remove_fillers
    set_routing_layers -signal M2-M7 -clock M6-M7
    set start [clock seconds]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1} message]} break
        puts "ECO detailed route attempt $attempt: $message"
        set stuck {}
        foreach {all inst pin} [regexp -all -inline {No access point for (\S+)/([^/\s(]+)} $message] {
            set term [[$block findInst $inst] findITerm $pin]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend stuck [[$term getNet] getName] }
        }
        if {![llength $stuck] || $attempt == 3} { error "eco_route: $message" }
        puts "ECO [destroy_wires $block $stuck] more wires removed after DRT-1231"
    }
    puts [format "ECO detailed routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    check_antennas -report_file $reports/5_3_eco_antennas.rpt

    # FILL
    filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef

write_db $::env(ECO_OUTPUT)
