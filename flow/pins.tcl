source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(RESULTS_DIR)/2_2_keepout.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_low [expr {double([$core xMin]) / $dbu}]
set core_high [expr {double([$core xMax]) / $dbu}]

# KEEP-OUT
# North and east pins end 27 um, the keep-out's side and 2 um, short of the core's north-east
# corner. The keep-out reaches 2.16 um further, to the die corner, so no pin enters its edge spans
# and the pin spans end 4.16 um short of it.
set keepout [[lindex [$block getObstructions] 0] getBBox]
set keepout_x [expr {$core_high - double([$keepout getDX]) / $dbu - 2.0}]
set keepout_y [expr {$core_high - double([$keepout getDY]) / $dbu - 2.0}]

# PORT ORDER
# Each link port is kept together in bus order: received flit and credit in, then sent flit and credit out.
proc link_pins {side} {
    set ports [lmap term [[ord::get_db_block] getBTerms] {$term getName}]
    set names {}
    foreach group [list ${side}_rx_valid ${side}_rx_vc ${side}_rx_flit ${side}_tx_crd_valid ${side}_tx_crd_vc \
                        ${side}_tx_valid ${side}_tx_vc ${side}_tx_flit ${side}_rx_crd_valid ${side}_rx_crd_vc] {
        set pattern "^$group"
        append pattern {(\[[0-9]+\])?$}
        set bits [lsort -dictionary [lsearch -all -inline -regexp $ports $pattern]]
        if {![llength $bits]} { error "pins: no port $group" }
        lappend names {*}$bits
    }
    return $names
}

# Pins are spread evenly over a span of one edge, on the routing tracks of their layer.
proc place_edge {names edge low high} {
    global die_width die_height
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set size [expr {$edge in {north south} ? {0.024 0.240} : {0.240 0.024}}]
    set step [expr {($high - $low) / [llength $names]}]
    if {$step < 0.096} { error "pins: [llength $names] pins do not fit between $low and $high on the $edge edge" }
    set position [expr {$low + $step / 2}]
    foreach name $names {
        set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            north { set location [list $track $die_height] }
            south { set location [list $track 0] }
            east  { set location [list $die_width $track] }
            west  { set location [list 0 $track] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Each pin that the placer nudges onto its track would otherwise be reported.
suppress_message PPL 70

# MESH PORTS
place_edge [link_pins n] north $core_low $keepout_x
place_edge [link_pins s] south $core_low $core_high
place_edge [link_pins e] east $core_low $keepout_y

# WEST EDGE
# The west port sits below the middle and the local port above it. Clock, resets, safety and scan
# pins take the middle, where the clock trunk enters.
set middle [expr {($core_low + $core_high) / 2}]
set control {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
             scan_en rst_noc_n safe_fatal clk_noc safe_error rst_safe_n clk_safe
             scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
place_edge [link_pins w] west $core_low [expr {$middle - 6.0}]
place_edge $control west [expr {$middle - 6.0}] [expr {$middle + 6.0}]
place_edge [link_pins l] west [expr {$middle + 6.0}] $core_high

# EVERY PORT PLACED
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq "UNPLACED"} {
        error "pins: [$term getName] is not placed"
    }
}

write_db $::env(RESULTS_DIR)/2_3_pins.odb
