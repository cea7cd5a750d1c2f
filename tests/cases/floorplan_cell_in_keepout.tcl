# A standard cell moved into the north-east keep-out
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$core xMax] - 5000}] [expr {[$core yMax] - 5400}]
        break
    }
}
