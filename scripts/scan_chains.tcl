source $::env(FLOW_DIR)/setup.tcl

# NETLIST
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
read_verilog $::env(SCAN_NETLIST)
link_design gaillardia_rtr
set block [ord::get_db_block]

# CHAINS
# Buffers and inverters may stand between two stages, and a scan output also feeds functional
# logic, so only scan inputs and scan_out ports count as the loads of a stage. Each load comes
# with the number of inversions on the way to it, modulo 2.
proc next_loads {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName] $inverted] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$term getMTerm] getName] eq "SI"} { lappend found [list flop $inst $inverted] }
                continue
            }
            if {[regexp {^(BUF|HB)} $master]} {
                set step 0
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$inverted ^ $step}]
                }
            }
        }
    }
    return $found
}

# A damaged copy of the netlist, for the check's own test
if {[info exists ::env(SCAN_CASE)]} {
    source $::env(SCAN_CASE)
    write_verilog $::env(SCAN_CASE_NETLIST)
}

set failures 0
set chained {}
set lengths {}
set arguments {}
for {set chain 0} {$chain < 8} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        puts "SCAN FAIL scan_in\[$chain\] is not connected"
        incr failures
        continue
    }
    set net [$term getNet]
    set length 0
    set inverted 0
    while {1} {
        set loads [next_loads $net]
        if {[llength $loads] != 1} {
            puts "SCAN FAIL chain $chain forks or stops after $length flops"
            incr failures
            break
        }
        lassign [lindex $loads 0] kind object step
        set inverted [expr {$inverted ^ $step}]
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                puts "SCAN FAIL chain $chain ends at $object"
                incr failures
                break
            }
            puts "SCAN chain $chain length $length inverting $inverted"
            lappend lengths $length
            lappend arguments +length$chain=$length +inverting$chain=$inverted
            break
        }
        if {[dict exists $chained [$object getName]]} {
            puts "SCAN FAIL chain $chain loops at [$object getName]"
            incr failures
            break
        }
        dict set chained [$object getName] $chain
        incr length

        # SDFH has only QN, so every stage inverts.
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "SCAN FAIL chain $chain stops at [$object getName]"
            incr failures
            break
        }
    }
}

# EVERY SCAN FLOP ON A CHAIN
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} { lappend unchained [$inst getName] }
}
if {[llength $unchained]} {
    puts "SCAN FAIL [llength $unchained] scan flops on no chain, [lindex $unchained 0] first"
    incr failures
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    puts "SCAN FAIL chain lengths $lengths differ by more than one"
    incr failures
}
puts "SCAN flops $scan_flops on chains of $lengths"

if {$failures} { error "scan chains: $failures failures" }
set file [open $::env(SCAN_ARGUMENTS) w]
puts $file [join $arguments " "]
close $file
