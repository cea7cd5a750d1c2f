# Bit 0 of the increment inverted, so the counter stays at 0 and no initial credit leaves
set mutation "(release_wait + 1'b1) ^ 2'b01"
