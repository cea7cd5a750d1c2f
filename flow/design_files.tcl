package require json

set handle [open [lindex $argv 0]]
set design [json::json2dict [read $handle]]
close $handle
puts [join [dict get $design files]]
