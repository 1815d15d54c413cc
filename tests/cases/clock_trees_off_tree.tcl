# Registers of one core_clk leaf moved onto the clock port

set port_net [[$block findBTerm core_clk] getNet]
set leaf ""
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
        set leaf $net
        break
    }
}
if {$leaf eq ""} {
    error "clock_trees_off_tree: no core_clk leaf that drives flops alone"
}
set moved 0
foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $port_net
        incr moved
    }
}
puts "clock_trees_off_tree: $moved flop clock pins moved from [$leaf getName] to [$port_net getName]"
