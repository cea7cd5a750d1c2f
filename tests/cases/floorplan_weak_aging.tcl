# The aging derate dropped from the slow corner
set_timing_derate -late -cell_delay 1.05
