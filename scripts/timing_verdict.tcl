set folder [lindex $argv 0]
set failures 0
set expected {
    func_SS  {PARASITICS APPLIED CLOCK SETUP HOLD TRANSITION RESULT}
    shift_SS {PARASITICS APPLIED CLOCK SETUP HOLD TRANSITION RESULT}
    func_FF  {PARASITICS APPLIED CLOCK HOLD TRANSITION RESULT}
    shift_FF {PARASITICS APPLIED CLOCK HOLD TRANSITION RESULT}
}

dict for {run sections} $expected {
    set path [file join $folder $run.rpt]
    if {![file readable $path]} {
        puts "TIMING FAIL $run: no report $path"
        incr failures
        continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach section $sections {
        if {![regexp -line "^== $section" $text]} {
            puts "TIMING FAIL $run: no $section section"
            incr failures
        }
    }
    foreach line [regexp -all -inline -line {^TIMING .*$} $text] {
        puts $line
        if {[string match "* FAIL *" $line]} { incr failures }
    }
    if {![regexp -line {^TIMING \S+ \S+ (PASS|FAIL)} $text]} {
        puts "TIMING FAIL $run: no verdict"
        incr failures
    }
}

if {$failures} {
    puts "TIMING FAIL $failures findings"
    exit 1
}
puts "TIMING PASS"
