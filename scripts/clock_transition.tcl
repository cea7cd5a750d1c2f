source $::env(FLOW_DIR)/setup.tcl
set database $::env(CHECK_DB)
set parasitics $::env(TRANSITION_PARASITICS)
set limits_file signoff/gaillardia_rtr.limits.toml
file mkdir $::env(TRANSITION_DIR)
set report_file [file join $::env(TRANSITION_DIR) clock_transition.rpt]
file delete -force $report_file

proc stop {message} {
    puts "CLOCK TRANSITION FAIL $message"
    exit 1
}

# INPUTS
set inputs [list $database $limits_file]
if {$parasitics ne "placement"} { lappend inputs $parasitics }
foreach path $inputs {
    if {![file readable $path]} { stop "missing file $path" }
}
if {$::corner ne "SS"} { stop "corner $::corner loaded, the limit holds at SS" }

# LIMIT
# The specification's 50 ps on clock nets holds at the aged slow corner. The limits file keeps
# it as clock_slew_ps, which the sign-off command itself applies only at the typical corner and
# only at register clock pins.
set handle [open $limits_file]
set text [read $handle]
close $handle
set section ""
set clock_limit ""
foreach line [split $text \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
    if {$section eq "limits" && [regexp {^\s*clock_slew_ps\s*=\s*([0-9.]+)} $line -> clock_limit]} break
}
if {$clock_limit eq ""} { stop "no clock_slew_ps in the limits table of $limits_file" }
puts [format "CLOCK TRANSITION limit %.1f ps on every clock pin at SS (clock_slew_ps of %s)" $clock_limit $limits_file]

# DATABASE
read_db $database
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch read_constraints message]} { stop $message }
set_propagated_clock [all_clocks]

# PARASITICS
# Without an extraction the wires are estimated as the tree and hold stages estimate them, with
# every clock net on the mean of M6 and M7.
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
    puts "CLOCK TRANSITION parasitics estimated from placement, clock nets as M6 and M7"
} else {
    if {[catch {read_parasitics $parasitics} message]} { stop "parasitics: $message" }
    puts "CLOCK TRANSITION parasitics from $parasitics"
}

# CLOCK NETWORK
# Each clock is traced from its port through buffers, inverters and clock gates. Any other load
# on a traced net is a leaf pin.
set pins {}
set nets {}
foreach clock_name {clk_noc clk_safe} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} { stop "no clock $clock_name in $::env(FLOW_SDC)" }
    set queue {}
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $source]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { stop "clock port [get_full_name $source] has no net" }
        set net [get_nets [[$term getNet] getName]]
        dict set pins [get_full_name $source] [list $clock_name "clock port" $source $net]
        lappend queue $net
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set net_name [get_full_name $net]
        if {[dict exists $nets $net_name]} continue
        set loads {}
        set driver ""
        foreach pin [sta::net_pins $net] {
            if {[$pin is_top_level_port]} {
                set driver $pin
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
                continue
            }
            lappend loads $pin
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set kind "tree buffer input"
            } elseif {[regexp {^ICG} $master]} {
                set kind "clock gate input"
            } elseif {[regexp {^fakeregfile} $master]} {
                set kind "SRAM clock pin"
            } elseif {[get_property $pin is_register_clock]} {
                set kind "register clock pin"
            } else {
                set kind "other load"
            }
            dict set pins [get_full_name $pin] [list $clock_name $kind $pin $net]
            if {$kind in {"tree buffer input" "clock gate input"}} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set kind [expr {$kind eq "clock gate input" ? "clock gate output" : "tree buffer output"}]
                    set next [get_nets -quiet -of_objects $output]
                    if {$next in {"" NULL}} continue
                    dict set pins [get_full_name $output] [list $clock_name $kind $output $next]
                    lappend queue $next
                }
            }
        }
        if {$driver eq ""} { stop "clock net $net_name has no driver" }
        dict set nets $net_name [list $clock_name $net $driver $loads]
    }
}
if {![dict size $nets]} { stop "no clock nets found" }
foreach clock_name {clk_noc clk_safe} {
    set sinks 0
    dict for {name entry} $pins {
        lassign $entry clock kind
        if {$clock eq $clock_name && $kind in {"register clock pin" "SRAM clock pin"}} { incr sinks }
    }
    if {!$sinks} { stop "$clock_name reaches no register or SRAM clock pin" }
}

# ANNOTATION
# A clock net without parasitics would be timed without its wire. The report escapes brackets,
# so names are compared without backslashes.
set annotation [file join $::env(TRANSITION_DIR) parasitics.txt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found \d+ unannotated drivers} $text]} { stop "no parasitic annotation report" }
set unannotated {}
foreach name [regexp -all -inline -line {^ \S+$} $text] { dict set unannotated [string map {\\ ""} [string trim $name]] 1 }
set missing {}
dict for {net_name entry} $nets {
    lassign $entry clock net driver loads
    if {[dict exists $unannotated [string map {\\ ""} [get_full_name $driver]]]} { lappend missing $net_name }
}
if {[llength $missing]} { stop "[llength $missing] clock nets without parasitics, first [lindex $missing 0]" }

# TRANSITIONS
# The larger of rise and fall at every pin, driver outputs included.
set kinds {"clock port" "tree buffer input" "tree buffer output" "clock gate input" "clock gate output"
           "register clock pin" "SRAM clock pin" "other load"}
set count {}
set worst {}
set over {}
set without {}
set worst_pin ""
set worst_net ""
set worst_slew -1.0
dict for {name entry} $pins {
    lassign $entry clock kind object net
    set slew [get_property $object slew_max]
    set clocks [get_property $object clocks]
    if {![string is double -strict $slew] || $slew <= 0.0 || ![llength $clocks]} {
        lappend without $name
        continue
    }
    dict incr count $kind
    if {![dict exists $worst $kind] || $slew > [dict get $worst $kind]} { dict set worst $kind $slew }
    if {$slew > $clock_limit} { dict lappend over $kind $name }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $object
        set worst_net $net
    }
}
set over_count 0
dict for {kind names} $over { incr over_count [llength $names] }

# ROUTED LENGTH
# dbWire's getLength hands Tcl a pointer, so the segments are summed from the decoder.
proc routed_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point]} {
                incr length [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
            }
            set point $next
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set point {}
        }
    }
    return $length
}

# NET DETAILS
# Driver, fanout, span of the pins and routed length, of the worst net and of every net with a
# pin over the limit.
proc net_details {entry} {
    lassign $entry clock net driver loads
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[$driver is_top_level_port]} {
        set source "port [get_full_name $driver]"
    } else {
        set cell [get_cells -of_objects $driver]
        set source "[get_full_name $cell] [get_property $cell ref_name]"
    }
    set db_net [sta::sta_to_db_net $net]
    set box [$db_net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set wire [$db_net getWire]
    set routed [expr {$wire eq "NULL" ? "unrouted" : [format "%.1f um routed" [expr {[routed_length $wire] / double($dbu)}]]}]
    set worst 0.0
    set over 0
    foreach pin [concat [list $driver] $loads] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::clock_limit} { incr over }
    }
    list $worst $over [format "%s, %s, driver %s, fanout %d, span %.1f um, %s" \
        [get_full_name $net] $clock $source [llength $loads] $span $routed]
}

if {$worst_pin eq ""} { stop "no clock pin has a transition" }
lassign [net_details [dict get $nets [get_full_name $worst_net]]] - - worst_where
set summary {}
lappend summary [format "CLOCK TRANSITION %d clock nets, %d pins, %d pins over %.1f ps" \
    [dict size $nets] [dict size $pins] $over_count $clock_limit]
lappend summary [format "CLOCK TRANSITION worst %.1f ps at %s on %s" $worst_slew [get_full_name $worst_pin] $worst_where]
set table [list [format "%-20s %7s %9s %6s" kind pins "worst ps" over]]
foreach kind $kinds {
    if {![dict exists $count $kind]} continue
    set misses [expr {[dict exists $over $kind] ? [llength [dict get $over $kind]] : 0}]
    lappend table [format "%-20s %7d %9.1f %6d" $kind [dict get $count $kind] [dict get $worst $kind] $misses]
}
set failing {}
dict for {net_name entry} $nets {
    lassign [net_details $entry] net_worst net_over where
    if {$net_over} { lappend failing [list $net_worst [format "%6.1f ps, %d pins over, %s" $net_worst $net_over $where]] }
}
set failing [lsort -real -decreasing -index 0 $failing]

# REPORT
set handle [open $report_file w]
foreach line $summary { puts $handle $line }
puts $handle ""
foreach line $table { puts $handle $line }
puts $handle ""
puts $handle "Nets with pins over the limit, worst first"
foreach item $failing { puts $handle [lindex $item 1] }
puts $handle ""
puts $handle "Pins over the limit"
dict for {kind names} $over {
    foreach name $names { puts $handle [format "%-20s %6.1f ps %s" $kind [get_property [lindex [dict get $pins $name] 2] slew_max] $name] }
}
close $handle
foreach line $summary { puts $line }
foreach line $table { puts "CLOCK TRANSITION $line" }
foreach item [lrange $failing 0 19] { puts "CLOCK TRANSITION over [lindex $item 1]" }
if {[llength $failing] > 20} { puts "CLOCK TRANSITION over ... [expr {[llength $failing] - 20}] more nets in $report_file" }

# VERDICT
if {[llength $without]} { stop "[llength $without] clock pins without a transition or a clock, first [lindex $without 0]" }
if {$over_count} {
    stop [format "%d pins over %.1f ps, worst %.1f ps at %s on %s" $over_count $clock_limit $worst_slew [get_full_name $worst_pin] $worst_where]
}
puts "CLOCK TRANSITION PASS"
