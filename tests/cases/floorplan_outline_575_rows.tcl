# The check reads the core of the outline that was frozen for an earlier, smaller synthesis: 575
# rows (155.25 um) from the same lower-left corner, which holds the synthesised cells and SRAMs
# at more than 46%
set core [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + round(575 * 0.27 * $dbu)}] \
    [expr {[$core yMin] + round(575 * 0.27 * $dbu)}]]
