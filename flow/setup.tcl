# LIBRARIES
# One corner a session, because derates and aging depend on the corner (FLOW_CORNER is SS, TT or FF).
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set platform $::env(PLATFORM_DIR)
# A session may read the sequential cells from a run-time copy of their Liberty (FLOW_SEQ_DIR).
set sequential [expr {[info exists ::env(FLOW_SEQ_DIR)] ? $::env(FLOW_SEQ_DIR) : "$platform/lib/NLDM"}]
foreach vt $::env(ASAP7_USE_VT) {
    foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
    }
    read_liberty $sequential/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# DATABASE AND CONSTRAINTS
# A constraint that matches nothing is only a warning to the timer, so every warning while the
# constraints are read stops the stage.
proc load_stage {database} {
    read_db $database
    read_constraints
}

proc read_constraints {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::env(FLOW_SDC)} message]
    set output [utl::teeStringEnd]
    if {$failed} { error "constraints: $message" }
    if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $output warning]} { error "constraints: $warning" }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# The sign-off extraction writes flat names that hold a slash with the divider |, and the few
# names that the tree builder escaped (u_switch_a\/...) without the escape, so those are renamed
# in the session before such a file is read.
proc read_parasitics {spef} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider ne "/"} {
        set block [ord::get_db_block]
        foreach object [concat [$block getInsts] [$block getNets]] {
            if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
        }
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# FENCES
# The legaliser keeps every cell outside a group out of every fence, whatever the region type,
# and the resizer puts the cells that it adds in no group. Before each legalisation a cell of a
# copy or of the compare joins its fence by its name, and any other cell joins the fence that it
# stands in. A buffer outside the fences stays where the placer put it, so buffer chains from the
# input units to the copies are not pulled into the fences. Group membership changes no
# connection, so the copies still share no gate (scripts/lockstep_check.tcl).
# A cell that joins its fence by name may stand far outside it, since the placer puts the
# buffers of its own repair anywhere, and the legaliser then finds no site within its reach
# (DPL-0017). Such a cell is moved to the nearest point inside the fence first.
proc clamp_into {box inst} {
    set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set new_x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - [$master getWidth] - $margin)}]
    set new_y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - [$master getHeight] - $margin)}]
    if {$new_x != $x || $new_y != $y} { $inst setLocation $new_x $new_y }
}

proc join_fences {} {
    set block [ord::get_db_block]
    set groups {}
    foreach group [$block getGroups] { dict set groups [$group getName] $group }
    set boxes {}
    foreach region [$block getRegions] {
        lappend boxes [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
    }
    set by_name 0
    set by_location 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set group NULL
        if {[regexp {^u_switch_([ab])/} [$inst getName] -> copy]} {
            set group [dict get $groups group_$copy]
        } elseif {[regexp {^u_lockstep/} [$inst getName]]} {
            set group [dict get $groups group_compare]
        }
        if {$group ne "NULL"} {
            $group addInst $inst
            clamp_into [lindex [[$group getRegion] getBoundaries] 0] $inst
            incr by_name
            continue
        }
        lassign [$inst getLocation] x y
        foreach {box group} $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr by_location
                break
            }
        }
    }
    puts "FENCES $by_name new cells joined their fence by name, $by_location by location"
}

# LEGALISATION
# Cells join their fences first. Should a cell find no site within 80 um, its place is
# printed and the legaliser runs again with a reach of the whole core.
proc legalise {} {
    join_fences
    if {[catch {detailed_placement -max_displacement {80 80}} message]} {
        puts "LEGALISE $message"
        if {[regexp {instance (\S+)\.} $message -> name]} {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL"} {
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                lassign [$inst getLocation] x y
                set group [$inst getGroup]
                puts [format "LEGALISE %s stands at %.2f %.2f in %s" $name [expr {double($x) / $dbu}] \
                    [expr {double($y) / $dbu}] [expr {$group eq "NULL" ? "no fence" : [$group getName]}]]
            }
        }
        detailed_placement -max_displacement {400 400}
    }
}
