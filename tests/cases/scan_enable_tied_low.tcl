# Scan enable of the 600th flop of chain 2 tied low, so that flop captures instead of shifting
set net [[$block findBTerm {scan_in[2]}] getNet]
for {set step 0} {$step < 600} {incr step} {
    set flop [lindex [next_loads $net] 0 1]
    set net [[$flop findITerm QN] getNet]
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
