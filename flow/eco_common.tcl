# CELL AND NET SNAPSHOTS
# A net must be routed again when a pin joins or leaves it, or when a cell on it is resized or moved.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
    return $cells
}

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] { lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] }
    foreach term [$net getBTerms] { lappend pins [$term getName] }
    lsort $pins
}

proc net_snapshot {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
    }
    return $nets
}

proc changed_nets {block before_cells before_nets} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            dict set changed $name 1
            continue
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set cell [$inst getName]
            if {![dict exists $before_cells $cell] || [dict get $before_cells $cell] ne [cell_state $inst]} {
                dict set changed $name 1
                break
            }
        }
    }
    dict keys $changed
}

proc read_names {path} {
    set handle [open $path]
    set names [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    return $names
}

# SPEF WITHOUT CHANGED NETS
# Copies a SPEF without the nets that were changed since it was extracted, whose pins no longer
# match. Names are compared without the SPEF's escapes. Returns the number of nets left out.
proc drop_from_spef {source target names} {
    set wanted {}
    foreach name $names { dict set wanted [string map {\\ ""} $name] 1 }
    set input [open $source]
    set output [open $target w]
    fconfigure $input -buffersize 1048576
    fconfigure $output -buffersize 1048576
    set indices {}
    set skipping 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {$skipping} {
            if {[string match {\*END*} $line]} { set skipping 0 }
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set key [lindex [split $line] 1]
            if {[dict exists $indices $key]} {
                set skipping 1
                incr dropped
                continue
            }
        } elseif {[regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
            if {[dict exists $wanted [string map {\\ ""} $name]]} { dict set indices $index 1 }
        }
        puts $output $line
    }
    close $input
    close $output
    return $dropped
}

# LIMIT VIOLATIONS
# Pins over their slew, capacitance or fanout limit, counted from the timer's report, which is
# kept. The timer's own violation counters crash on the fanout check in this build.
proc limit_violations {path} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set counts {slew 0 capacitance 0 fanout 0}
    set section ""
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} continue
        if {$section ne "" && [string match "*(VIOLATED)*" $line]} { dict incr counts $section }
    }
    close $handle
    return $counts
}
