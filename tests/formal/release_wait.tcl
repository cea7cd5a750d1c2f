yosys -import

set root [file normalize [file dirname [info script]]/../..]
set out $root/build/formal/release_wait
file mkdir $out/gate

# MUTANT
# Bit 1 of the release counter's increment inverted, as the mutant check draws it. A case file
# may set another mutation, which must then fail.
set mutation "(release_wait + 1'b1) ^ 2'b10"
if {[info exists ::env(FORMAL_CASE)]} { source $::env(FORMAL_CASE) }

set file [open $root/rtl/rtr_input_unit.sv]
set text [read $file]
close $file
set count [regsub {release_wait <= release_wait \+ 1'b1;} $text "release_wait <= $mutation;" text]
if {$count != 1} {
    puts "FORMAL FAIL release counter increment found $count times in rtr_input_unit.sv"
    exit 2
}
set file [open $out/gate/rtr_input_unit.sv w]
puts -nonewline $file $text
close $file

# BOTH DESIGNS
# The local input unit, flattened with the SRAM and clock-gate models. The latch of the clock
# gate model is made synchronous in both, which leaves them alike.
set shared {}
foreach name {rtr_clock_gate rtr_ecc_encode rtr_ecc_decode rtr_ecc_update rtr_route rtr_sram_64x64} {
    lappend shared $root/rtl/$name.sv
}
lappend shared $root/sim/ICGx1_ASAP7_75t_R.v $root/sim/fakeregfile_64x64.v

plugin -i slang
foreach {design unit} [list gold $root/rtl/rtr_input_unit.sv gate $out/gate/rtr_input_unit.sv] {
    read_slang -G NUM_VCS=3 -G PORT=0 --top rtr_input_unit $unit {*}$shared
    prep -top rtr_input_unit
    flatten
    yosys rename rtr_input_unit $design
    design -stash $design
}
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory_map
async2sync

# EQUIVALENCE
# Every signal of the same name is matched except the counter itself, and each match is proved
# over four cycles back, in which both counters reach 2 from any value.
set blacklist [open $out/blacklist.txt w]
puts $blacklist release_wait
close $blacklist
equiv_make -blacklist $out/blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
tee -o $out/status.txt equiv_status

set file [open $out/status.txt]
set status [read $file]
close $file
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    puts "FORMAL FAIL no result from equiv_status"
    exit 2
}
if {$unproven > 0} {
    puts "FORMAL FAIL $unproven of [expr {$proven + $unproven}] signals not proved equal"
    exit 1
}
puts "FORMAL PASS $proven signals proved equal"
