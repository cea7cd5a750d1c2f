source $::env(FLOW_DIR)/setup.tcl
set views $::env(VIEWS_DIR)
set root $::env(SIGNOFF_ROOT)
set failures 0
proc fail {message} {
    incr ::failures
    puts "VIEWS FAIL $message"
}
proc digest {path} { lindex [exec sha256sum $path] 0 }

# SIGN-OFF DATABASE
# The views must come from the database that the sign-off configuration names under [files].
set handle [open signoff/gaillardia_rtr.toml]
set config [read $handle]
close $handle
if {![regexp -line {^odb\s*=\s*"([^"]+)"} $config -> relative]} { error "VIEWS FAIL no odb under \[files\] in signoff/gaillardia_rtr.toml" }
set signoff_odb [file join $root $relative]
if {![file readable $signoff_odb]} { error "VIEWS FAIL no database $signoff_odb" }
if {[digest $signoff_odb] ne [digest $::env(VIEWS_ODB)]} {
    fail "the views come from $::env(VIEWS_ODB), which differs from $signoff_odb"
} else {
    puts "VIEWS netlist database $::env(VIEWS_ODB) is the one sign-off reads ($relative)"
}

# NETLIST
# Sign-off writes the netlist that it simulates and compares from that database, leaving out
# the cells without signal pins (taps and fillers). The view must be that netlist.
read_db $signoff_odb
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
set written $views/check/signoff_odb.v
write_verilog -remove_cells $physical $written
if {[digest $written] ne [digest $views/gaillardia_rtr.v]} {
    fail "gaillardia_rtr.v differs from the netlist of $relative"
} else {
    puts "VIEWS netlist gaillardia_rtr.v equals the netlist written from $relative"
}
set simulated [file join $::env(SIGNOFF_OUT) layout final.v]
if {![file readable $simulated]} {
    fail "no netlist of a sign-off run at $simulated"
} elseif {[digest $simulated] ne [digest $views/gaillardia_rtr.v]} {
    fail "gaillardia_rtr.v differs from $simulated"
} else {
    puts "VIEWS netlist gaillardia_rtr.v equals $simulated, which sign-off simulated and compared"
}
set instances 0
foreach inst [[ord::get_db_block] getInsts] { incr instances [expr {[[$inst getMaster] getName] ni $physical}] }
puts "VIEWS netlist $instances instances, [llength [[ord::get_db_block] getBTerms]] ports, sha256 [string range [digest $views/gaillardia_rtr.v] 0 15]"

# CONSTRAINTS
# Each mode's SDC holds its clocks and scan enable. The shift file is read back here, the
# functional one with the timing model's check.
foreach {mode period enable} {func 1250 0 shift 10000 1} {
    set handle [open $views/gaillardia_rtr_$mode.sdc]
    set sdc [read $handle]
    close $handle
    if {![regexp "create_clock -name clk_noc -period $period\\.0+ " $sdc]} { fail "gaillardia_rtr_$mode.sdc: clk_noc is not $period ps" }
    if {![regexp "create_clock -name clk_safe -period 10000\\.0+ " $sdc]} { fail "gaillardia_rtr_$mode.sdc: clk_safe is not 10000 ps" }
    if {![regexp "set_case_analysis $enable \\\[get_ports \\{scan_en\\}\\\]" $sdc]} { fail "gaillardia_rtr_$mode.sdc: scan_en is not held at $enable" }
    set inputs [llength [regexp -all -inline -line {^set_input_delay .* -max } $sdc]]
    set outputs [llength [regexp -all -inline -line {^set_output_delay .* -max } $sdc]]
    puts "VIEWS sdc $mode clk_noc $period ps, scan_en $enable, $inputs input and $outputs output budgets"
}
utl::teeStringBegin
set failed [catch {read_sdc $views/gaillardia_rtr_shift.sdc} message]
set output [utl::teeStringEnd]
if {$failed} { fail "gaillardia_rtr_shift.sdc: $message" }
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $output warning]} { fail "gaillardia_rtr_shift.sdc: $warning" }
if {!$failed} { puts "VIEWS sdc gaillardia_rtr_shift.sdc reads back on the netlist" }

if {$failures} {
    puts "VIEWS FAIL netlist and constraints, $failures findings"
    exit 1
}
puts "VIEWS PASS netlist and constraints"
