# The 300th flop of chain 5 takes the scan input of the flop before it, so the chain forks
set nets [list [[$block findBTerm {scan_in[5]}] getNet]]
for {set step 0} {$step < 300} {incr step} {
    set flop [lindex [next_loads [lindex $nets end]] 0 1]
    lappend nets [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [lindex $nets end-2]
