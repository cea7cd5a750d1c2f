source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_DIR)
file mkdir $out
set failures 0

proc fail {message} {
    global failures
    puts "IR FAIL $message"
    incr failures
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# LIMITS AND LOADS
# The drop is taken at the slow corner's supply. Each SRAM draws the specification's 2 mW in
# place of its Liberty power.
set supply 0.63
set limit_pct 3.0
set sram_master fakeregfile_64x64
set sram_power_mw 2.0

# BUMP PLAN
# VDD bumps on a 50 um grid from (12.5, 12.5) um, VSS bumps on the same grid from (37.5, 37.5) um,
# each a 16 um pad that feeds every M9 node of its net under it.
set bump_pitch 50.0
set bump_pad 16.0
set bump_starts {VDD 12.5 VSS 37.5}
set rail_voltages [list VDD $supply VSS 0.0]

# A deliberately damaged input, for the check's own test
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# PARASITICS
# The final database comes with its extracted parasitics. A placed database has none, and its
# switching power then rests on the placement estimate.
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    if {![file exists $::env(IR_SPEF)]} {
        puts "IR FAIL missing file $::env(IR_SPEF)"
        exit 1
    }
    read_parasitics $::env(IR_SPEF)
    set parasitics "extracted ([file tail $::env(IR_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# GRID RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). They take the
# kit's extraction rules at minimum width, in the units of the platform's other layers.
set rules [open $::env(PLATFORM_DIR)/rcx_patterns.rules]
set lines [split [read $rules] \n]
close $rules
foreach layer {M8 M9} {
    set level [string range $layer 1 end]
    set index [lsearch -exact $lines "Metal $level RESOVER 0"]
    if {$index < 0 || ![regexp {^0 0 0 ([0-9.eE+-]+)$} [string trim [lindex $lines $index+2]] -> resistance]} {
        puts "IR FAIL no resistance for $layer in the extraction rules"
        exit 1
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
    puts [format "IR %s %.4g kohm/um at minimum width" $layer $resistance]
}

# WORKLOAD ACTIVITY
# The sustained workload brings a flit with random payload on every port in every cycle, so the
# link inputs toggle at half the clock rate. The resets stay released and the scan inputs low.
# The clocks keep their own activity, which an activity on every input would override.
set_power_activity -input_ports [all_inputs -no_clocks] -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports {rst_noc_n rst_safe_n}] -activity 0.0 -duty 1.0
set_power_activity -input_ports [get_ports {scan_en scan_in*}] -activity 0.0 -duty 0.0

# SRAM POWER
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
if {[llength $srams] != 10} { fail "found [llength $srams] instances of $sram_master, expected 10" }
foreach inst $srams {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}]
}

# SUPPLY PINS
# A cell whose supply pin is on no net draws nothing from the grid in the analysis.
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            if {!$floating} { fail "[$inst getName]/[[$term getMTerm] getName] is on no net" }
            incr floating
        }
    }
}
if {$floating} { fail "$floating supply pins are on no net" }

# CELL POWER
# The timer's totals, less the SRAMs' Liberty power, which the grid analysis replaces.
set totals [sta::design_power [sta::cmd_scene]]
set cell_mw [expr {([lindex $totals 3] - [lindex $totals 19]) * 1e3}]
puts [format "IR cells %.2f mW at %s V (%s parasitics), SRAMs %d at %.2f mW" \
    $cell_mw $supply $parasitics [llength $srams] $sram_power_mw]

# BUMPS
# Each bump must cross an M9 strap of its net, or it feeds nothing.
set die [$block getDieArea]
set vsrc_files {}
dict for {net_name start} $bump_starts {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set file_name $out/$net_name.vsrc
    set channel [open $file_name w]
    set count 0
    for {set x $start} {$x < [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
        for {set y $start} {$y < [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
            set crossed 0
            foreach strap $straps {
                lassign $strap left right bottom top
                if {$right > $x - $bump_pad / 2 && $left < $x + $bump_pad / 2 && $top > $y - $bump_pad / 2 && $bottom < $y + $bump_pad / 2} {
                    set crossed 1
                    break
                }
            }
            if {!$crossed} { fail "the $net_name bump at ($x, $y) um crosses no M9 strap of its net" }
            puts $channel "$x,$y,$bump_pad,[dict get $rail_voltages $net_name]"
            incr count
        }
    }
    close $channel
    puts "IR $net_name bumps $count, pads of $bump_pad um on a $bump_pitch um grid from ($start, $start) um"
    dict set vsrc_files $net_name $file_name
}

# ANALYSIS
# The drop of each rail is read from the analysis report, and its place from the voltage of
# every supply pin. A line that is missing or does not parse fails the rail.
set results {}
foreach {net_name nominal} $rail_voltages {
    set voltage_file $out/$net_name.voltage.csv
    file delete $voltage_file
    set_pdnsim_net_voltage -net $net_name -voltage $nominal
    utl::teeStringBegin
    set crashed [catch {analyze_power_grid -net $net_name -vsrc [dict get $vsrc_files $net_name] \
        -voltage_file $voltage_file} message]
    set report [utl::teeStringEnd]
    set channel [open $out/$net_name.report w]
    puts $channel $report
    close $channel
    if {$crashed} {
        fail "$net_name: the analysis stopped: $message"
        continue
    }
    if {![regexp "All shapes on net $net_name are connected" $report]} {
        fail "$net_name: the analysis did not find the grid in one piece"
    }
    if {[regexp {Unconnected[^\n]*} $report unconnected]} { fail "$net_name: $unconnected" }

    set figures {}
    foreach {key label unit} {power "Total power" W drop "Worstcase IR drop" V average "Average IR drop" V} {
        if {![regexp "$label\\s*:\\s*(\\S+) $unit" $report -> value] || ![string is double -strict $value]} {
            fail "$net_name: no '$label' in the analysis report"
            continue
        }
        dict set figures $key $value
    }
    if {[dict size $figures] != 3} continue

    # Worst supply pin
    if {![file exists $voltage_file]} {
        fail "$net_name: no voltage file"
        continue
    }
    set channel [open $voltage_file]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "$net_name: unparsed header in the voltage file: $header"
    }
    set pins 0
    set worst_pin {}
    set worst_drop -1.0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "$net_name: unparsed line in the voltage file: $line"
            break
        }
        set pin_drop [expr {abs([lindex $fields 5] - $nominal)}]
        if {$pin_drop > $worst_drop} {
            set worst_drop $pin_drop
            set worst_pin $fields
        }
        incr pins
    }
    close $channel
    if {!$pins} {
        fail "$net_name: the voltage file lists no pin"
        continue
    }
    lassign $worst_pin inst_name term_name - pin_x pin_y

    # Nearest SRAM to the worst pin
    set nearest {}
    set nearest_distance {}
    foreach inst $srams {
        set box [$inst getBBox]
        set dx [expr {max([microns [$box xMin]] - $pin_x, 0.0, $pin_x - [microns [$box xMax]])}]
        set dy [expr {max([microns [$box yMin]] - $pin_y, 0.0, $pin_y - [microns [$box yMax]])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [$inst getName]
            set nearest_distance $distance
        }
    }

    set drop_pct [expr {100.0 * [dict get $figures drop] / $supply}]
    puts [format "IR %s worst drop %.2f mV (%.2f%% of %.2f V), average %.2f mV, %.2f mW through %d pins" \
        $net_name [expr {[dict get $figures drop] * 1e3}] $drop_pct $supply \
        [expr {[dict get $figures average] * 1e3}] [expr {[dict get $figures power] * 1e3}] $pins]
    puts [format "IR %s worst pin %s/%s at (%.2f, %.2f) um, %.2f mV, %.1f um from %s" $net_name $inst_name \
        $term_name $pin_x $pin_y [expr {$worst_drop * 1e3}] $nearest_distance $nearest]
    if {$drop_pct > $limit_pct} {
        fail [format "%s drops %.2f%%, over %.1f%%" $net_name $drop_pct $limit_pct]
    }
    dict set results $net_name $drop_pct
}

if {[dict size $results] != [llength [dict keys $rail_voltages]]} { fail "a rail has no result" }
if {$failures} {
    puts "IR FAIL $failures findings"
    exit 1
}
puts "IR PASS"
