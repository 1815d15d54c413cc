# Registers of one core_clk leaf moved onto another leaf, which leaves the first driving nothing

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        } else {
            incr others
        }
    }
    if {$flops && !$others} {
        lappend leaves $net
    }
}
if {[llength $leaves] < 2} {
    error "clock_trees_idle_leaf: fewer than two core_clk leaves that drive flops alone"
}
lassign $leaves from to
set moved 0
foreach iterm [$from getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
}
puts "clock_trees_idle_leaf: $moved clock pins moved from [$from getName] to [$to getName]"
