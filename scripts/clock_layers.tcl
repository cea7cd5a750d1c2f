read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RULE
# Every clock net above the leaf buffers lies on M6 and M7. Pin access is exempt: wires and
# vias below M6 that lie wholly within 1.5 um of a pin of the same net, which covers the via
# stack down to the pin and the short stub that the router may add beside it.
set upper_layers {M6 M7}
set access_reach [expr {round(1.5 * $dbu)}]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "CLOCK LAYERS FAIL $message"
}

# CLOCK NETS
# The tree is traced from the clock ports through buffers, inverters and clock gates. A net
# that reaches any other clock pin (register, latch or SRAM) is a leaf net.
set upper_nets {}
set leaf_nets {}
set queue {}
foreach port {clk_noc clk_safe} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "clock port $port has no net" } else { lappend queue [$term getNet] }
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    if {$leaf} { lappend leaf_nets $net } else { lappend upper_nets $net }
}
puts "CLOCK LAYERS [llength $upper_nets] nets above the leaf buffers, [llength $leaf_nets] leaf nets"
if {![llength $upper_nets]} { fail "no clock net above the leaf buffers, so no tree was found" }

# WIRE SHAPES
# Each wire segment and via of a net as {layer xlo ylo xhi yhi}, a via on its lower layer.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set point {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point]} {
                lassign $point x0 y0
                lassign $next x1 y1
                lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            set point $next
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
            if {$via ne "NULL" && [llength $point]} {
                lassign $point x y
                lappend shapes [list [[$via getBottomLayer] getName] $x $y $x $y]
            }
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # A patch that the router adds at the current point. Its offsets cannot be read through
            # this binding (getRect takes output arguments), so the patch counts at that point.
            if {[llength $point]} {
                lassign $point x y
                lappend shapes [list $layer $x $y $x $y]
            }
        }
    }
    return $shapes
}

# Pin boxes of a net, grown by the access reach.
proc access_boxes {net reach} {
    set boxes {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}

# UPPER TREE
set lengths {}
set failing_nets {}
set unrouted 0
foreach net $upper_nets {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        incr unrouted
        continue
    }
    set boxes [access_boxes $net $access_reach]
    set outside {}
    foreach shape $shapes {
        lassign $shape layer xlo ylo xhi yhi
        dict incr lengths upper,$layer [expr {($xhi - $xlo) + ($yhi - $ylo)}]
        if {$layer in $upper_layers} continue
        set covered 0
        foreach box $boxes {
            lassign $box bxlo bylo bxhi byhi
            if {$xlo >= $bxlo && $ylo >= $bylo && $xhi <= $bxhi && $yhi <= $byhi} { set covered 1; break }
        }
        if {!$covered} { lappend outside [format "%s (%.2f %.2f)-(%.2f %.2f)" $layer \
            [expr {$xlo / double($dbu)}] [expr {$ylo / double($dbu)}] [expr {$xhi / double($dbu)}] [expr {$yhi / double($dbu)}]] }
    }
    if {[llength $outside]} {
        fail "[$net getName]: [llength $outside] wires below M6 away from its pins, first [lindex $outside 0]"
        lappend failing_nets [$net getName]
    }
}
if {$unrouted} { fail "$unrouted clock nets above the leaf buffers have no routed wire" }

# LEAF NETS
foreach net $leaf_nets {
    foreach shape [wire_shapes $net] {
        lassign $shape layer xlo ylo xhi yhi
        dict incr lengths leaf,$layer [expr {($xhi - $xlo) + ($yhi - $ylo)}]
    }
}

# SUMMARY
set summary {}
foreach part {upper leaf} {
    set words {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {[dict exists $lengths $part,$layer]} { lappend words [format "%s %.0f" $layer [expr {[dict get $lengths $part,$layer] / double($dbu)}]] }
    }
    lappend summary "$part: [join $words {, }]"
}
puts "CLOCK LAYERS wire length in um, [join $summary {; }]"

# The ECO stage routes the listed nets again (flow/eco_repair.tcl).
if {[info exists ::env(CHECK_LIST)]} {
    set handle [open $::env(CHECK_LIST) w]
    puts -nonewline $handle [join $failing_nets \n]
    close $handle
}

if {[llength $failures]} {
    puts "CLOCK LAYERS FAIL [llength $failures] findings"
    exit 1
}
puts "CLOCK LAYERS PASS"
