# CHECKS AFTER A DETAILED ROUTE
# The router's last report holds one entry for each marker that it could not clear. A missing
# report is said as such, not counted as zero. The kit's technology LEF states no antenna rules,
# so check_antennas is the whole antenna step.
proc check_route {tag marker_report antenna_report} {
    if {[file exists $marker_report]} {
        set handle [open $marker_report]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
        puts "$tag $markers violations after detailed routing"
    } else {
        puts "$tag the router wrote no marker report ($marker_report)"
    }
    check_antennas -report_file $antenna_report
}

# FILL
# Plain fillers only, because decaps placed after routing can break spacing to the wires on M1.
# The legaliser fills each threshold-voltage implant with fillers of its own, so all three are named.
proc fill_rows {} {
    filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}

# DETAILED ROUTE OF AN ECO
# The router can stop with DRT-1231 (a pin without an access point) on a pin next to a moved
# cell, after its first iteration over the whole block: u_switch_a/u_crossbar.out_tail[0]'s SE
# did so twice, 16 and about 40 minutes in. Run again in the same session after the wire of that
# pin's net was taken off, the router went through 64 iterations without clearing one of the
# 5,132 markers of its first (runs/18_eco_reroute.rst). So on such a stop the wires of the stuck
# pins' nets are taken off, the database is written as OUTPUT_stopped.odb and the session ends
# with an error; the ECO stage then routes from that database in a new session
# (flow/eco_route.tcl). The routed database is written before fill as OUTPUT_unfilled.odb.
proc eco_detailed_route {block reports tag output} {
    set stopped [file rootname $output]_stopped.odb
    file delete $stopped
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${tag}_route_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
    set output_text [utl::teeStringEnd]
    if {$failed} {
        set stuck 0
        foreach {all name} [regexp -all -inline {Pin (\S+) does not have access point} $output_text] {
            set name [string map {\\ {}} $name]
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                foreach candidate [$block getInsts] {
                    if {[string map {\\ {}} [$candidate getName]] eq [string range $name 0 [expr {$slash - 1}]]} { set inst $candidate; break }
                }
            }
            if {$inst eq "NULL"} continue
            set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getWire] eq "NULL"} continue
            odb::dbWire_destroy [[$term getNet] getWire]
            incr stuck
        }
        write_db $stopped
        error "eco: detailed route stopped ($message); $stuck more wires taken off in $stopped"
    }
    puts [format "ECO ROUTE detailed routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    write_db [file rootname $output]_unfilled.odb
    check_route "ECO ROUTE" $reports/${tag}_route_drc.rpt $reports/${tag}_antennas.rpt
    fill_rows
    write_db $output
}
