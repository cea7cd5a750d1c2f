# The gate in front of the fatal synchroniser loses scan_en, so shifting reaches safe_fatal
foreach inst [$block getInsts] {
    if {[string match u_safety.u_sync_fatal.meta* [$inst getName]] && [[$inst getMaster] isSequential]} { set meta $inst }
}
set gate [[[[$meta findITerm D] getNet] getFirstOutput] getInst]
if {![string match NOR2* [[$gate getMaster] getName]]} {
    error "case: [[$gate getMaster] getName] in front of the synchroniser, a NOR2 was expected"
}

# The gate input that scan_en reaches through its buffers is tied low.
foreach term [$gate getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    while {[$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[$net getBTermCount] && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} { set enable $term }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
$enable disconnect
$enable connect $low
