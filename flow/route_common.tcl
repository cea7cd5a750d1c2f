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
