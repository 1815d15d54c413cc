# Clock trees

set stage_input $::env(FLOW_INPUT)
set corners {SS FF}
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/cts

# Mean rising clock arrival over a list of clock pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Buffers of a tree from a net down to its first gates
proc trunk_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend found $inst {*}[trunk_buffers [[$inst findITerm Y] getNet]]
    }
    return $found
}

# Make a clock buffer that drives the given pins from a net
proc hang_on_tree {name master source pins x y} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}
set dbu [$block getDbUnitsPerMicron]

# Take the macro clock gates off the tree
# Each macro clock pin has a gate of its own beside it, which is hung on the register tree after
# it is built, so that the builder does not give the macros a tree of their own, which would
# need several thousand hold buffers at their inputs.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set gate [macro_clock_gate $iterm]
        $gate setDoNotTouch 0
        [$gate findITerm CLK] disconnect
        lappend macro_gates $gate
    }
}

# Take the tdo register off the tree
set tdo_pin [all_registers -fall_clock tck -edge_triggered -clock_pins]
if {[llength $tdo_pin] != 1} {
    error "expected one register on the falling edge of tck, found [llength $tdo_pin]"
}
set tdo_inst [$block findInst [get_full_name [get_cells -of_objects $tdo_pin]]]
set tdo_iterm [$tdo_inst findITerm CLK]
set tck_net [$tdo_iterm getNet]
$tdo_iterm disconnect

# Split the register-group gates whose registers lie in two far clusters
# Placement puts many groups of 64 bitmap or copy registers in two places up to 100 um apart,
# and the tree below one gate then zig-zags between them and ends in weak leaves on long wires.
# In 2.0 those subtrees held both the earliest and the latest core_clk registers and set most
# of its 126 ps of skew. Each such gate gets a copy on the same clock, enable and test nets,
# which takes the far cluster, and each gate stands at its cluster's centre, so the tree
# builder balances two compact groups.
proc cluster_centre {loads} {
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
}
set gate_splits 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set nested 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set nested 1
        }
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$nested || [llength $loads] < $gate_split_loads} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height < $gate_split_span} continue

    # Find two clusters, starting from the ends of the longer side
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set near_centre [lrange [lindex $sorted 0] 1 2]
    set far_centre [lrange [lindex $sorted end] 1 2]
    for {set pass 0} {$pass < 10} {incr pass} {
        set near {}
        set far {}
        foreach load $loads {
            lassign $load - x y
            lassign $near_centre near_x near_y
            lassign $far_centre far_x far_y
            if {abs($x - $near_x) + abs($y - $near_y) <= abs($x - $far_x) + abs($y - $far_y)} {
                lappend near $load
            } else {
                lappend far $load
            }
        }
        if {![llength $near] || ![llength $far]} break
        set near_centre [cluster_centre $near]
        set far_centre [cluster_centre $far]
    }
    if {[llength $near] < 4 || [llength $far] < 4} continue
    lassign $near_centre near_x near_y
    lassign $far_centre far_x far_y
    set distance [expr {abs($near_x - $far_x) + abs($near_y - $far_y)}]
    if {$distance < $gate_split_span / 2} continue

    # Move the far cluster to a copy of the gate
    set name "[$inst getName]_split"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
        set pin_net [[$inst findITerm $pin] getNet]
        if {$pin_net ne "NULL"} {
            [$copy findITerm $pin] connect $pin_net
        }
    }
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    $copy setLocation [expr {round($far_x * $dbu)}] [expr {round($far_y * $dbu)}]
    $copy setPlacementStatus PLACED
    $inst setLocation [expr {round($near_x * $dbu)}] [expr {round($near_y * $dbu)}]
    incr gate_splits
}
puts "clock: $gate_splits register-group gates split between two clusters"
legalize $build/cts/split.json
estimate_parasitics -placement

# Build the trees
set_wire_rc -clock -layer $clock_wire_layer
build_clock_trees $clock_root_buffer $clock_buffers $clock_max_skew

# Read the constraints with the built tree
# The SDC then drops the ideal latency that stood for the tdo register's early clock.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Strengthen the slow leaves
# The tree builder gives some dense leaves a BUFx4, and leaves some clock gates to drive their
# registers themselves, whose edge at the registers then misses the specification's 60 ps
# clock slew at TT (97 ps at SS behind a BUFx4 driving 52 flops, 89 ps behind an ICGx2 driving
# 18). Each tree buffer and clock gate whose loads see a slower edge than 55 ps at SS on this
# estimate, about 40 ps at TT, steps up to the next drive until they do.
#
# A buffer that already has the strongest drive is split instead: the tree builder leaves some
# gated trees as a lone root buffer that drives every register itself (a BUFx16f with 64 flops
# over 42 by 48 um gave 60.2 ps at TT after routing). Only the edge at registers counts here,
# since the limit is the registers', and a root that drives only buffers stays whole. The loads
# are cut in two halves across the longer side of their box, a second buffer of the same kind
# drives one half from the same net, and each buffer stands at the centre of its half. The split
# takes a slower edge than the step-up, 70 ps at SS on this estimate: that root read 88.5 ps here
# and 60.2 ps at TT after routing, while four strongest leaves that read 56 to 70 ps here were
# under 40 ps at TT after routing, and a split moves their registers' arrival for nothing.
set leaf_slew_ps 55.0
set split_slew_ps 70.0
set gate_drives {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_splits 0
proc split_clock_buffer {inst worst} {
    global block
    set output [$inst findITerm Y]
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] - x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 2} {
        return 0
    }
    set box [[$output getNet] getTermBBox]
    set axis [expr {[$box getDX] >= [$box getDY] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
    set centres {}
    foreach group $groups {
        set sx 0.0
        set sy 0.0
        foreach sink $group {
            set sx [expr {$sx + [lindex $sink 1]}]
            set sy [expr {$sy + [lindex $sink 2]}]
        }
        lappend centres [list [expr {$sx / [llength $group] / $::dbu}] [expr {$sy / [llength $group] / $::dbu}]]
    }
    set pins {}
    foreach sink [lindex $groups 1] {
        lappend pins [lindex $sink 0]
    }
    lassign [lindex $centres 1] x y
    set clone [hang_on_tree "[$inst getName]_split[incr ::clock_splits]" [[$inst getMaster] getName] \
                   [[$inst findITerm A] getNet] $pins $x $y]
    $clone setDoNotTouch [$inst isDoNotTouch]
    lassign [lindex $centres 0] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    puts [format "clock: %s split at %.1f ps, %d and %d loads" [$inst getName] $worst $half \
              [expr {[llength $sinks] - $half}]]
    return 1
}
for {set pass 0} {$pass < 6} {incr pass} {
    set resized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_* [$inst getName]]} {
            set step [lsearch -exact $clock_buffers $master]
            if {$step < 0 && $master ne $clock_root_buffer} continue
            if {$step < 0 || $step == [llength $clock_buffers] - 1} {
                set worst 0.0
                foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
                    set cell [get_property [get_cells -of_objects $pin] ref_name]
                    if {[get_property $pin direction] eq "input" && [regexp {^(S?DF|DLL|DHL)} $cell]} {
                        set worst [expr {max($worst, [get_property $pin slew_max])}]
                    }
                }
                if {$worst > $split_slew_ps} {
                    incr resized [split_clock_buffer $inst $worst]
                }
                continue
            }
            set stronger [lindex $clock_buffers [expr {$step + 1}]]
            set output Y
        } elseif {[regexp {^(ICGx\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            set step [lsearch -exact $gate_drives $drive]
            if {$step < 0 || $step == [llength $gate_drives] - 1} continue
            set stronger [lindex $gate_drives [expr {$step + 1}]]_ASAP7_75t_$vt
            set output GCLK
        } else {
            continue
        }
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm $output] getNet] getName]]] {
            if {[get_property $pin direction] eq "input"} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst > $leaf_slew_ps} {
            set touched [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $stronger]
            $inst setDoNotTouch $touched
            incr resized
        }
    }
    puts "clock: pass $pass, $resized tree buffers and clock gates stepped up or split for a slow edge"
    if {!$resized} break
    estimate_parasitics -placement
}

# Order a list of flops by clock leaf, nearest first from a point
proc order_by_leaf {insts x y} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set ordered {}
    while {[dict size $groups]} {
        set best_distance 1e18
        dict for {leaf members} $groups {
            foreach inst $members {
                lassign [$inst getLocation] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best_leaf $leaf
                }
            }
        }
        set members [dict get $groups $best_leaf]
        dict unset groups $best_leaf
        while {[llength $members]} {
            set best_distance 1e18
            set best_index 0
            set index 0
            foreach inst $members {
                lassign [$inst getLocation] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best_index $index
                }
                incr index
            }
            set inst [lindex $members $best_index]
            set members [lreplace $members $best_index $best_index]
            lappend ordered $inst
            lassign [$inst getLocation] x y
        }
    }
    return $ordered
}

# Count the shift paths whose two flops share a clock leaf
proc shared_leaves {chains} {
    set shared 0
    set total 0
    foreach members [dict values $chains] {
        set previous ""
        foreach entry $members {
            lassign $entry position name gated lockup
            set inst [$::block findInst $name]
            if {$previous ne "" && !$lockup} {
                incr total
                if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
                    incr shared
                }
            }
            set previous $inst
        }
    }
    return "$shared of $total"
}

# Find the pin that takes a chain's last flop, behind the buffers of its scan output
# The walk goes back only through buffers and inverters that drive nothing but the chain's own
# tail, since a buffer that repair put on the last flop's output also carries functional loads.
# Repair may also leave a pair of inverters on the way, and stopping at them would tie the scan
# output straight to a functional net.
proc chain_tail {chain} {
    global block
    set tail [$block findBTerm "scan_out\[$chain\]"]
    while 1 {
        set net [$tail getNet]
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$driver eq "" || $loads != 1 || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $tail
        }
        set tail [$driver findITerm A]
    }
}

# Reorder the scan chains by clock leaf
# The chains were stitched by location before the tree existed, so neighbours in a chain often
# hang on different leaves and their shift paths need hold buffers. Within each run between
# lockup latches the flops are put in order of their clock leaf, falling-edge flops first and
# gated flops still ahead of ungated ones, and the chain is stitched again. Chain membership and
# latches stay. No run ends on the first stage of a synchronizer, whose output would then reach a
# lockup latch or a scan output besides its second stage.
# A latch keeps the leaf that the tree built for it on the launching clock, and
# takes only its data from the new last flop of the run before it. Moving its clock pin to that
# flop's leaf left the leaf built for the latch driving nothing.
set chains [dict create]
set chain_file [open $build/stitch/chains.tsv]
gets $chain_file
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position name root gated lockup
    dict lappend chains $chain [list $position $name $gated $lockup]
}
close $chain_file
puts "scan: shift paths on one clock leaf before reordering: [shared_leaves $chains]"
set old_sources {}
dict for {chain members} $chains {
    set segments {}
    set segment {}
    foreach entry $members {
        lassign $entry position name gated lockup
        if {$lockup && [llength $segment]} {
            lappend segments $segment
            set segment {}
        }
        lappend segment $entry
    }
    lappend segments $segment
    set source [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    set start [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [$start xMin]
    set y [$start yMin]
    set previous ""
    set reordered {}
    foreach segment $segments {
        lassign [lindex $segment 0] position name gated lockup
        if {$lockup} {
            set latch [$block findInst "scan_lockup_${chain}_$position"]
            [$latch findITerm D] disconnect
            [$latch findITerm D] connect [[$previous findITerm QN] getNet]
            set source [[$latch findITerm Q] getNet]
            lassign [$latch getLocation] x y
        }
        set gated_flops {}
        set ungated_flops {}
        set falling_flops {}
        foreach entry $segment {
            lassign $entry position name gated
            set inst [$block findInst $name]
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                lappend falling_flops $inst
            } elseif {$gated} {
                lappend gated_flops $inst
            } else {
                lappend ungated_flops $inst
            }
        }
        set order $falling_flops
        if {[llength $order]} {
            lassign [[lindex $order end] getLocation] x y
        }
        lappend order {*}[order_by_leaf $gated_flops $x $y]
        if {[llength $order]} {
            lassign [[lindex $order end] getLocation] x y
        }
        lappend order {*}[order_by_leaf $ungated_flops $x $y]
        if {[llength $order] > 1 && [regexp {\.stage1(\$|$)} [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            lappend old_sources [$si getNet]
            $si disconnect
            $si connect $source
            set source [[$inst findITerm QN] getNet]
            set previous $inst
        }
        foreach inst $order {
            lappend reordered [list [llength $reordered] [$inst getName] 0 0]
        }
        lset reordered end-[expr {[llength $order] - 1}] 3 $lockup
        lassign [[lindex $order end] getLocation] x y
    }
    set tail [chain_tail $chain]
    $tail disconnect
    $tail connect $source
    dict set chains $chain $reordered
}

# Remove buffers that only fed a shift path
foreach net [lsort -unique $old_sources] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        } else {
            set driver [$iterm getInst]
        }
    }
    if {!$loads && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
puts "scan: shift paths on one clock leaf after reordering: [shared_leaves $chains]"

# Write the new chain order
set chain_file [open $build/cts/chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tlockup"
dict for {chain members} $chains {
    foreach entry $members {
        lassign $entry position name gated lockup
        puts $chain_file "$chain\t$position\t$name\t$lockup"
    }
}
close $chain_file
estimate_parasitics -placement

# Find the mean register arrival of the core clock
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match *u_icg* [get_full_name $pin]]} {
        lappend core_pins $pin
    }
}
set core_mean [mean_arrival $core_pins]
puts [format "clock: core_clk registers at %.1f ps on average" $core_mean]

# Hang each macro clock gate on the register tree
# Each gate is fed from the ungated trunk at about macro_clock_lead ahead of the registers,
# counted at the macro pin. An early macro clock meets the macros' 50 ps input hold without
# buffers, and gives the macro read paths the same time more.
#
# A buffer at the tap drives the wire to the gate. Hung straight on the trunk, the gate's clock
# pin (5.6 fF, eleven times a BUFx4's) and its wire of up to 70 um slowed the registers below
# that trunk net: with six count-macro gates on one net, the count collar registers came out
# latest at 390.8 ps and set the skew at SS.
set trunk {}
foreach inst [trunk_buffers [[$block findBTerm core_clk] getNet]] {
    set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend trunk [list $inst $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set target [expr {$core_mean - $macro_clock_lead - $macro_gate_delay - $macro_tap_delay}]
foreach gate $macro_gates {
    lassign [$gate getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set best ""
    foreach window {20 40 80 160} {
        set best_distance 1e9
        foreach entry $trunk {
            lassign $entry inst arrival tx ty
            if {abs($arrival - $target) > $window} continue
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $entry
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "no trunk buffer near [format %.0f $target] ps for [$gate getName]"
    }
    lassign $best tap arrival tap_x tap_y
    set source [[$tap findITerm Y] getNet]
    set name "[regsub -all {[.\[\]]} [$gate getName] _]_tap_buffer"
    hang_on_tree $name $macro_tap_buffer $source [list [$gate findITerm CLK]] $tap_x $tap_y
    set_dont_touch [get_cells $name]
    $gate setDoNotTouch 1
    puts [format "clock: %s on %s (%.1f ps), %.0f um away" [$gate getName] [$source getName] \
        $arrival $best_distance]
}
estimate_parasitics -placement

# Delay a clock's tree behind its port until its registers reach a target arrival
proc delay_tree {clock target keep} {
    global block dbu delay_cells
    set net [[$block findBTerm $clock] getNet]
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match *u_icg* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    for {set stage 0} {$stage < 12} {incr stage} {
        set mean [mean_arrival $pins]
        set gap [expr {$target - $mean}]
        puts [format "clock: %s registers at %.1f ps, %.1f ps short of the target" $clock $mean $gap]
        if {$gap < 15} break
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ni $keep && [$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        # Place the delay cell beside the loads it takes over
        # The port's driver then carries the wire to the tree's root, and the weak delay cell
        # drives only a short one. Placed at the port, one delay cell drove 70 um to the tck root
        # and broke the slew limit.
        set x 0.0
        set y 0.0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x / double($dbu) / [llength $loads]}]
            set y [expr {$y + $load_y / double($dbu) / [llength $loads]}]
            $iterm disconnect
        }
        set name "${clock}_delay_$stage"
        hang_on_tree $name [expr {$gap > 120 ? $::tree_delay_cell : $::tree_trim_cell}] $net $loads $x $y
        lappend delay_cells $name
        estimate_parasitics -placement
    }
}

# Balance the ring and TAP trees with the core tree
# In shift all three clocks come from one tester clock, and the paths between the domains are
# timed for hold. Delay cells behind the ring_clk and tck ports bring their registers to the
# core clock's mean arrival, which costs nothing in the other modes, where the clocks are
# asynchronous and port budgets count from each clock's own mean.
set delay_cells {}
delay_tree ring_clk $core_mean {}

# Clock the tdo register early
# tdo leaves on the falling edge of tck with half a period of budget, which the register's own
# clock-to-output does not fit. Its register is driven straight from the tck port, and the rest
# of the tck tree is delayed until it is at least tdo_clock_lead behind.
set tdo_location [$tdo_inst getLocation]
set tdo_buffer [hang_on_tree tdo_clock_buffer $tdo_clock_buffer $tck_net [list $tdo_iterm] \
    [expr {[lindex $tdo_location 0] / double($dbu)}] [expr {[lindex $tdo_location 1] / double($dbu)}]]
set_dont_touch [get_cells tdo_clock_buffer]
estimate_parasitics -placement
set tdo_arrival [get_property $tdo_pin arrival_max_rise]
delay_tree tck [expr {max($core_mean, $tdo_arrival + $tdo_clock_lead)}] [list $tdo_buffer]
puts [format "clock: tdo register at %.1f ps" [get_property $tdo_pin arrival_max_rise]]
set_dont_touch [get_cells $delay_cells]

# Read the constraints again for the new port registers' arrival
read_sdc $sdc_file
estimate_parasitics -placement
align_output_hold FF
report_clock_latency
puts [format "clock: after the tree, setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [worst_slack -max] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

# Repair setup and hold at both corners
# The delay cells are freed for hold repair alone, where one of them does the work of several
# small buffers.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold $hold_margin
set_dont_use $hold_cells
estimate_parasitics -placement
puts [format "clock: after repair, setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [worst_slack -max] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

# Legalize
legalize $build/cts/unplaced.json
check_placement -verbose
global_connect

write_db $build/cts/mcw.odb
write_def $build/cts/mcw.def
write_verilog $build/cts/mcw.v
report_design_area
