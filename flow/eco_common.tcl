# CELL SNAPSHOTS
# A cell has changed when it was added, resized or moved.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
    return $cells
}

# LEGALISATION OF NEW CELLS
# Only new and resized cells may move, so every other placed cell is locked around the legaliser.
proc legalise_new_cells {before_cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

proc read_names {path} {
    set handle [open $path]
    set names [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    return $names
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
