source $::env(FLOW_DIR)/setup.tcl
set design $::env(CHECK_DB)

# DESIGN
# A placed database, or a gate netlist that is linked here.
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(ASAP7_USE_VT) {
        read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
    read_verilog $design
    link_design gaillardia_rtr
}
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }
set failures 0
proc fail {message} {
    global failures
    puts "LOCKSTEP FAIL $message"
    incr failures
}

# COPIES
# Both copies of the switch keep their own cells, with the same number of registers. A buffer or
# inverter of the clock tree belongs to neither copy, whatever hierarchy the tree builder named it
# in, because clk_noc is an input that both copies share from one root. The tree builder names its
# delay buffers after the module of the first sink it balanced, and the clock-gate taps then hang
# gates of both copies on them.
proc copy_of {inst} {
    if {![regexp {^u_switch_([ab])/} [$inst getName] -> copy]} { return "" }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [clock_cell $inst]} { return "" }
    return $copy
}

# A tree cell drives clock nets, and on them only clock pins or other buffers and inverters.
proc clock_cell {inst} {
    set outputs 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK"} continue
            if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} { return 0 }
        }
        incr outputs
    }
    return [expr {$outputs > 0}]
}
set cells {a 0 b 0}
set registers {a 0 b 0}
foreach inst [$block getInsts] {
    set copy [copy_of $inst]
    if {$copy eq ""} continue
    dict incr cells $copy
    if {[[$inst getMaster] isSequential]} { dict incr registers $copy }
}
foreach copy {a b} {
    if {[dict get $cells $copy] == 0} { fail "u_switch_$copy has no cells" }
}
if {[dict get $registers a] != [dict get $registers b]} {
    fail "copy A has [dict get $registers a] registers, copy B [dict get $registers b]"
}
puts "LOCKSTEP copy A [dict get $cells a] cells [dict get $registers a] registers, copy B [dict get $cells b] cells [dict get $registers b] registers"

# CROSS CONNECTIONS
# No cell of one copy may reach a cell of the other directly or through buffers and inverters
# outside both copies, since a fault there would upset both copies alike. Scan inputs and enables
# are left out, because the scan chains cross between the copies and are idle in functional mode.
set crossings 0
foreach inst [$block getInsts] {
    set copy [copy_of $inst]
    if {$copy eq ""} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set pending [list [$term getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE}} continue
                set other [$load getInst]
                set other_copy [copy_of $other]
                if {$other_copy ne "" && $other_copy ne $copy} {
                    fail "[$inst getName] in copy [string toupper $copy] drives [$other getName]"
                    incr crossings
                } elseif {$other_copy eq "" && [regexp {^(BUF|INV|HB)} [[$other getMaster] getName]]} {
                    foreach output [$other getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                    }
                }
            }
        }
    }
}

if {$failures} { error "LOCKSTEP FAIL $failures failures" }
puts "LOCKSTEP PASS"
