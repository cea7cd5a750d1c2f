# Scan chain 0 cut short: scan_out[0] taken from a flop in the middle of the chain
set net [[$block findBTerm {scan_in[0]}] getNet]
for {set step 0} {$step < 20} {incr step} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} { set flop [$term getInst]; break }
        if {[$term isInputSignal]} {
            foreach output [[$term getInst] getITerms] { if {[$output isOutputSignal]} { set buffered [$output getNet] } }
        }
    }
    if {[info exists flop]} { set net [[$flop findITerm QN] getNet]; unset flop } else { set net $buffered }
}
set scan_out [$block findBTerm {scan_out[0]}]
$scan_out disconnect
$scan_out connect $net
