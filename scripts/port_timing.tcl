# PORT TIMING
# Setup and hold at each input and clock to output at each output, counted from the edge of the
# clock at its own port, so that the block and its timing model compare whatever their budgets.
# Each row is {port check picoseconds}; a port without a constrained path has no row.
proc port_timing {} {
    set rows {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk_noc clk_safe rst_noc_n rst_safe_n scan_en}} continue
        if {[get_property $port direction] eq "input"} {
            set late [lindex [find_timing_paths -from $port -path_delay max] 0]
            if {$late ne ""} {
                set start [get_property [lindex [get_property $late points] 0] arrival]
                set edge [get_property [get_property $late endpoint_clock] period]
                lappend rows [list $name setup [expr {$edge - [get_property $late slack] - $start}]]
            }
            set early [lindex [find_timing_paths -from $port -path_delay min] 0]
            if {$early ne ""} {
                set start [get_property [lindex [get_property $early points] 0] arrival]
                lappend rows [list $name hold [expr {$start - [get_property $early slack]}]]
            }
        } else {
            foreach {side check} {max clock_to_output_max min clock_to_output_min} {
                set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
                if {$path ne ""} {
                    lappend rows [list $name $check [get_property [lindex [get_property $path points] end] arrival]]
                }
            }
        }
    }
    return $rows
}
