# LIBRARIES
# One corner a session, because derates and aging depend on the corner (FLOW_CORNER is SS, TT or FF).
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set platform $::env(PLATFORM_DIR)
foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
    }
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

# FENCES
# The resizer puts its new cells in no group, and the legaliser would then push every one of
# them out of its fence. A new cell joins a fence when its name carries the copy's hierarchy,
# or when it is a buffer or inverter and every grouped cell that it connects to lies in that
# fence. Nets of more than 64 pins are skipped, since the clock reaches every flop.
proc join_fences {} {
    set block [ord::get_db_block]
    set groups {}
    foreach group [$block getGroups] { dict set groups [$group getName] $group }
    set joined 0
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
            set found {}
            if {[regexp {^u_switch_([ab])/} [$inst getName] -> copy]} {
                set found group_$copy
            } elseif {[regexp {^u_lockstep/} [$inst getName]]} {
                set found group_compare
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} continue
                    foreach other [$net getITerms] {
                        set group [[$other getInst] getGroup]
                        if {$group ne "NULL" && [$group getName] ni $found} { lappend found [$group getName] }
                    }
                }
            }
            if {[llength $found] != 1} continue
            [dict get $groups $found] addInst $inst
            incr joined
        }
    }

    # The legaliser keeps every cell outside a group out of every fence, whatever the region type,
    # and pushing a cell out can move it a fence's width. A cell that the placer or the resizer
    # left inside a fence therefore joins the group of that fence. Group membership does not change
    # the netlist, so the copies still share no gate (scripts/lockstep_check.tcl).
    set located 0
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
            $group addInst $inst
            incr located
        }
    }
    puts "FENCES $joined new cells joined their fence by connection, $located by location"
}
