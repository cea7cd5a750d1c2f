# The tree buffer with the most register clock pins on its net is swapped for an HB1xp67, the weakest buffer of the kit.
set block [ord::get_db_block]
set chosen NULL
set most 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set clock_pins 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [[[$term getInst] getMaster] getName]]} { incr clock_pins }
    }
    if {$clock_pins > $most} {
        set chosen $inst
        set most $clock_pins
    }
}
if {$chosen eq "NULL"} { error "case: no buffer drives a register clock pin" }
puts "case: [$chosen getName] ([[$chosen getMaster] getName], $most register clock pins) becomes HB1xp67_ASAP7_75t_R"
$chosen swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
