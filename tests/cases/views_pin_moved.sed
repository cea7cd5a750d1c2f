# Moves the clk_noc pin of the abstract away from where the GDS has it.
/PIN clk_noc/,/END clk_noc/s/RECT .*/RECT  0 1 0.24 1.024 ;/
