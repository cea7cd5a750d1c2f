source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/2_6_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BUMP PLAN
# VDD bumps sit on a 50 um grid from (12.5, 12.5) and VSS bumps on the same grid from (37.5, 37.5),
# each with a 16 um pad. A bump feeds every M9 strap of its net that crosses its pad, at four
# points along each strap, so that the pad's width is counted.
set pitch 50.0
set pad 16.0
set starts {VDD 12.5 VSS 37.5}
set along {-6.0 -2.0 2.0 6.0}
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

dict for {name start} $starts {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $straps]} { error "bumps: $name has no M9 strap" }
    set points {}
    for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap strap_x low high
                if {abs($strap_x - $x) > $pad / 2} continue
                foreach offset $along {
                    set point_y [expr {$y + $offset}]
                    if {$point_y <= $low || $point_y >= $high} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    set fed 1
                }
            }
            if {!$fed} { error "bumps: the $name bump at $x $y crosses no strap" }
        }
    }
    puts "sources.$name = \[[join $points {, }]\]"
}
