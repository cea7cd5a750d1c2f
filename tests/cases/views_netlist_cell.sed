# Swaps the master of the first BUFx2 in the handed-off netlist.
0,/BUFx2_ASAP7_75t_R /s//BUFx3_ASAP7_75t_R /
