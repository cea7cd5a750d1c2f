source $::env(FLOW_DIR)/setup.tcl
set views $::env(VIEWS_DIR)

# DATABASE AND PARASITICS
read_db $::env(VIEWS_ODB)
read_parasitics $::env(VIEWS_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, except that the layers
# below M5 stay open over the monitor keep-out, which the final database still holds as
# routing obstructions on M1 to M4. The keep-out is the die's north-east corner, so two boxes,
# one south of it and one west of it, block the rest of the outline, and the opening reaches
# the north and east die edges.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M1 M2 M3 M4}} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $keepout]} { error "views: no keep-out obstruction on M1 to M4 in the final database" }

set bloated $views/gaillardia_rtr.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set handle [open $bloated]
set text [read $handle]
close $handle
file delete $bloated

set die [$block getDieArea]
lassign $keepout kx1 ky1 kx2 ky2
if {$kx2 != [$die xMax] || $ky2 != [$die yMax]} { error "views: the keep-out does not reach the north-east corner of the die" }
set pieces {}
foreach box [list [list [$die xMin] [$die yMin] [$die xMax] $ky1] [list [$die xMin] $ky1 $kx1 [$die yMax]]] {
    lappend pieces [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {double($value) / $dbu} }]]
}
set tech [ord::get_db_tech]
set upper [[$tech findLayer M5] getRoutingLevel]
set lines {}
set open 0
foreach line [split $text \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set open [expr {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] < $upper}]
        lappend lines $line
        continue
    }
    if {$open && [regexp {^\s*RECT } $line] && [info exists in_obstruction]} {
        lappend lines {*}$pieces
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    lappend lines $line
}
set handle [open $views/gaillardia_rtr.lef w]
puts -nonewline $handle [join $lines \n]
close $handle
puts [format "VIEWS keep-out %.3f %.3f %.3f %.3f left open below M5" {*}[lmap value $keepout { expr {double($value) / $dbu} }]]

# TIMING MODEL
# write_timing_model counts a port's driving cell into every arc, so the model is written from
# the functional constraints with their set_driving_cell left out. Only the aged slow corner is
# loaded, with its derates.
set ::clock_tree_built 1
proc set_driving_cell {args} {}
read_constraints
set written $views/gaillardia_rtr_ss.written.lib
write_timing_model -library_name gaillardia_rtr_ss -cell_name gaillardia_rtr $written

# AGED ARCS
# write_timing_model leaves set_timing_derate out of its arcs, so the model as written times the
# tile without OCV and aging. The setup and hold of each input and the clock to output of each
# output are set from the tile's own timing in this session instead, counted from the clock pin
# with a sharp edge and the 5 fF load. The late model takes the latest clock to output and the
# early model the earliest, and both take the same setup and hold. The load slope of the clock to
# output tables stays as written.
source scripts/port_timing.tcl
set_clock_uncertainty 0 [all_clocks]
set sta_crpr_enabled 0
set timing {}
foreach row [port_timing] {
    lassign $row port check value
    dict set timing $port $check $value
}

proc table_at {index values load} {
    set count [llength $index]
    for {set i 1} {$i < $count - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {line} { regexp -all -inline {[-0-9.]+} [lindex [split $line "\""] 1] }

# Clock to output of each output as written, on its rising and falling edge. The tables count
# the capacitance that the model gives the output pin into their load.
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
set pin ""
set type ""
set group ""
set written_delay {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
        set capacitance 0.0
    }
    regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(\w+)\(} $line -> word] && $word ni {index_1 values}} { set group $word }
    if {$type ne "rising_edge" || $group ni {cell_rise cell_fall}} continue
    if {[regexp {index_1} $line]} { set index [numbers $line] }
    if {[regexp {values} $line]} { dict lappend written_delay $pin [table_at $index [numbers $line] [expr {5.0 + $capacitance}]] }
}

proc derated {lines timing written_delay side library} {
    set result {}
    set pin ""
    set type ""
    set group ""
    set changed 0
    foreach line $lines {
        regsub {^library \(gaillardia_rtr_ss\)} $line "library ($library)" line
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
        regexp {timing_type : (\w+);} $line -> type
        if {[regexp {^\s*(\w+)\(} $line -> word] && $word ni {index_1 values}} { set group $word }
        if {[regexp {^(\s*)values\(} $line -> indent] && $type in {setup_rising hold_rising rising_edge}} {
            set check [dict get {setup_rising setup hold_rising hold rising_edge clock_to_output} $type]
            if {$type in {setup_rising hold_rising} && $group in {rise_constraint fall_constraint}
                && [dict exists $timing $pin $check]} {
                set line [format {%svalues("%.5f");} $indent [dict get $timing $pin $check]]
                incr changed
            } elseif {$type eq "rising_edge" && $group in {cell_rise cell_fall}
                && [dict exists $timing $pin clock_to_output_$side] && [dict exists $written_delay $pin]} {
                set pick [expr {$side eq "max" ? "max" : "min"}]
                set offset [expr {[dict get $timing $pin clock_to_output_$side] - [tcl::mathfunc::$pick {*}[dict get $written_delay $pin]]}]
                set shifted [lmap value [numbers $line] { format %.5f [expr {$value + $offset}] }]
                set line [format {%svalues("%s");} $indent [join $shifted ,]]
                incr changed
            }
        }
        lappend result $line
    }
    puts "VIEWS $library: $changed tables set from the tile's aged timing"
    return $result
}

foreach {side library} {max gaillardia_rtr_ss min gaillardia_rtr_ss_early} {
    set handle [open $views/$library.lib w]
    puts -nonewline $handle [join [derated $lines $timing $written_delay $side $library] \n]
    close $handle
}
file delete $written
