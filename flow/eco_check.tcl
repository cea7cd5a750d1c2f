source $::env(FLOW_DIR)/eco_load.tcl
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set reports $::env(REPORTS_DIR)
set prefix $reports/5_3_eco_${mode}_$corner

# CLOCK GATES IN SHIFT MODE
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which left 4,625
# scan inputs unconstrained in shift mode. The value of scan_en is therefore set on every load
# of its buffer tree except the clock gates' SE pins, which stay free, so the gated registers
# keep their clock.
if {$mode eq "shift"} {
    set leaves {}
    set nets [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match BUF* $master]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {!([string match ICG* $master] && [get_property $pin lib_pin_name] eq "SE")} {
                lappend leaves $pin
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $leaves
    puts "ECO scan_en held at 1 on [llength $leaves] pins, clock-gate test pins free"
}

# PARASITICS
report_parasitic_annotation -report_unannotated > $prefix\_unannotated.rpt

# CONSTRAINED ENDPOINTS
check_setup -verbose -no_clock -unconstrained_endpoints > $prefix\_check_setup.rpt
set handle [open $prefix\_check_setup.rpt]
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} [read $handle] -> unclocked
close $handle

# SLACK AND LIMITS
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [limit_violations $prefix\_electrical.rpt]
dict with limits {}
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $prefix\_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $prefix\_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $prefix\_paths.rpt

# COMPARE TO STALL
# The one-cycle path from the compare through the stall into both copies, and the clock-gate
# enables, on the routed parasitics.
if {$mode eq "func" && $corner eq "SS"} {
    report_checks -path_delay max -through [get_nets stall] -fields {fanout cap slew} -digits 1 > $reports/5_3_eco_stall.rpt
    report_checks -path_delay max -through [get_nets stall] -group_path_count 10 -format end >> $reports/5_3_eco_stall.rpt
    # Each search frees the path ends of the one before, so every slack is read at once: the
    # session crashed on reading the stall path's slack after the clock-gate search.
    set stall [get_property [lindex [find_timing_paths -path_delay max -through [get_nets stall]] 0] slack]
    set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*" *]
    set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
    report_checks -path_delay max -to $enables -group_path_count 10 -format end > $reports/5_3_eco_clock_gates.rpt
    set enable [get_property [lindex [find_timing_paths -path_delay max -to $enables] 0] slack]
    puts [format "ECO compare to stall %.1f ps, clock-gate enables %.1f ps" $stall $enable]
}

# SRAM PATHS
# The SRAM leaf buffers hang on the nearest tap of the tree, so the clock lead over the launching
# registers is not the 20 ps aimed for. The SRAM inputs and read paths are reported instead.
if {$mode eq "func"} {
    set srams [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *]
    set inputs [get_pins -of_objects $srams -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $srams -filter "direction == output"]
    report_checks -path_delay min -to $inputs -group_path_count 10 -format end > $prefix\_sram.rpt
    report_checks -path_delay max -to $inputs -group_path_count 10 -format end >> $prefix\_sram.rpt
    report_checks -path_delay max -through $outputs -group_path_count 10 -format end >> $prefix\_sram.rpt
    set slacks {}
    foreach {delay option objects} [list min -to $inputs max -to $inputs max -through $outputs] {
        lappend slacks [get_property [lindex [find_timing_paths -path_delay $delay $option $objects] 0] slack]
    }
    puts [format "ECO SRAM inputs hold %.1f ps, setup %.1f ps, read paths setup %.1f ps" {*}$slacks]
}

# LISTS FOR THE REPAIR SESSION
# The repair session of the ECO stage (flow/eco_repair.tcl) reads what these checks found: the
# SDFHx1 registers that launch failing setup paths at SS, the drivers of register clock pins
# over 45 ps at TT, and the failing hold endpoints at FF in each mode, with their slack in ps.
proc write_list {path names} {
    set handle [open $path w]
    puts -nonewline $handle [join [lsort -unique $names] \n]
    close $handle
    puts "ECO LIST [llength [lsort -unique $names]] in [file tail $path]"
}
if {[info exists ::env(ECO_LISTS)]} {
    set lists $::env(ECO_LISTS)
    if {$mode eq "func" && $corner eq "SS"} {
        set names {}
        foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
            set cell [get_cells -of_objects [get_property $path startpoint]]
            if {[string match SDFHx1_* [get_property $cell ref_name]]} { lappend names [get_full_name $cell] }
        }
        write_list $lists.flops $names
    }
    if {$mode eq "func" && $corner eq "TT"} {
        set names {}
        foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input" *] {
            set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$pin_slew <= $::clock_transition_ps - 5.0} continue
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                lappend names [get_full_name [get_cells -of_objects $driver]]
            }
        }
        write_list $lists.clock_drivers $names
    }
    if {$corner eq "FF"} {
        set names {}
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
            lappend names [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        write_list $lists.fast_hold_$mode $names
    }
}

# VERDICT
set verdict [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0 && $fanout == 0 && $unclocked == 0 ? "pass" : "fail"}]
puts [format "ECO CHECK %s %s setup %.1f ps hold %.1f ps slew %d capacitance %d fanout %d unclocked %d %s" \
    $mode $corner $setup $hold $slew $capacitance $fanout $unclocked $verdict]
