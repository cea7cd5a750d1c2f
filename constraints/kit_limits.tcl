# CORNER
# sign-off names the role of each corner. A flow session loads one corner, so the role
# is read from the standard-cell Liberty that is loaded when no role is given.
set kit_libraries {}
foreach library [get_libs *] {
    if {[regexp {^asap7sc7p5t_} [get_name $library]]} { lappend kit_libraries $library }
}
if {![llength $kit_libraries]} { error "kit_limits: no ASAP7 standard-cell Liberty is loaded" }

set kit_corners {}
foreach library $kit_libraries {
    if {![regexp {_(SS|TT|FF)_} [get_name $library] -> corner]} { error "kit_limits: no corner in [get_name $library]" }
    if {$corner ni $kit_corners} { lappend kit_corners $corner }
}
if {[llength $kit_corners] != 1} { error "kit_limits: one corner per session, found $kit_corners" }
set kit_role [dict get {SS slow TT typical FF fast} [lindex $kit_corners 0]]
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "" && $::env(SIGNOFF_ROLE) ne $kit_role} {
    error "kit_limits: role $::env(SIGNOFF_ROLE) given, but the loaded Liberty is $kit_role"
}

# KIT TRANSITION LIMIT
# The tightest default_max_transition of the loaded Liberty files, in ps.
set kit_max_transition_ps {}
foreach library [get_libs *] {
    set path [get_property $library filename]
    set handle [open $path rb]
    if {[file extension $path] eq ".gz"} { zlib push gunzip $handle }
    set header [read $handle 8192]
    close $handle
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $header -> unit]} { error "kit_limits: no time unit in $path" }
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> limit]} { error "kit_limits: no default_max_transition in $path" }
    set limit_ps [expr {$unit eq "ns" ? $limit * 1000.0 : double($limit)}]
    if {$kit_max_transition_ps eq "" || $limit_ps < $kit_max_transition_ps} { set kit_max_transition_ps $limit_ps }
}

# TRANSITION LIMITS
# The specification's limits are applied only where they are tighter than the kit's own.
set data_transition_ps  [expr {min(90.0, $kit_max_transition_ps)}]
set clock_transition_ps [expr {min(50.0, $kit_max_transition_ps)}]
set_max_transition $data_transition_ps [current_design]
set_max_transition -clock_path $clock_transition_ps [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# AGING
# End-of-life aging slows every cell at the slow corner, for setup and for hold alike.
if {$kit_role eq "slow"} {
    set_timing_derate -late -cell_delay 1.12
}

# TYPICAL-ONLY MACROS
# A macro whose only Liberty is typical gets the wider derate, on top of aging at the slow corner.
foreach library [get_libs *] {
    if {$library in $kit_libraries} continue
    set path [get_property $library filename]
    set handle [open $path rb]
    set header [read $handle 8192]
    close $handle
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> volts]} { error "kit_limits: no nom_voltage in $path" }
    if {abs($volts - 0.70) > 0.005} continue
    set macro_cells [get_lib_cells [get_name $library]/*]
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay [expr {$kit_role eq "slow" ? 1.17 : 1.10}] $macro_cells
}
