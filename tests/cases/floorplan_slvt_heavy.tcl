# Half of the standard cells swapped to their SLVT twins
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
