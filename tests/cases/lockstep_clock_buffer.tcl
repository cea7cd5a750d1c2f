# The buffer's net is marked as a clock net, as the tree builder marks its own.
set buffer [[ord::get_db_block] findInst u_switch_b/u_clock_buffer]
if {$buffer eq "NULL"} { error "case: no u_switch_b/u_clock_buffer" }
[[$buffer findITerm Y] getNet] setSigType CLOCK
