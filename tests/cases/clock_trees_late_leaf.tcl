# The core_clk leaf buffer with the most flops swapped for a delay cell, which clocks them late

set slowest ""
set most 0
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > $most} {
        set most $flops
        set slowest $net
    }
}
if {$slowest eq ""} {
    error "clock_trees_late_leaf: no core_clk leaf drives flops"
}
set driver [[$slowest getFirstOutput] getInst]
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
puts "clock_trees_late_leaf: [$driver getName] on [$slowest getName] now drives its $most flops as HB4xp67"
