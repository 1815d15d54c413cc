# Scan chain stitching

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/stitch

# Find a net's clock root and whether a gate lies on the way
proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} {
        return $clock_sources($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set found [list [[lindex $bterms 0] getName] 0]
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lassign [clock_source [[$inst findITerm CLK] getNet]] root gated
            set found [list $root 1]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set found [clock_source [[$inst findITerm A] getNet]]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
    set clock_sources($net) $found
    return $found
}

# Remove a net's driver and the logic that only fed it
proc drop_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        $iterm disconnect
        foreach other [$inst getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                return
            }
        }
        set inputs {}
        foreach other [$inst getITerms] {
            set input [$other getNet]
            if {[$other getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
                lappend inputs $input
            }
        }
        puts "scan: removed [$inst getName], which drove [$net getName]"
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
                drop_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Sort the flops by clock branch
# Flops are sorted into groups by clock root and by whether a gate lies between them and the
# root. Falling-edge flops come first of all, ahead of the rising-edge flops of their own clock,
# which is the first domain: a flop that shifts on a rising edge after a falling-edge flop
# samples it half a period later, with no lockup latch. At the end of a chain a falling-edge flop
# would lose the captured bit of the flop before it, which shifts on the first rising edge of the
# unload before the falling edge samples it.
# Each group runs up and down strips as wide as the die over the chain count, as the scan pins do.
set strip_dbu [expr {[[$block getDieArea] dx] / $scan_chains}]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} continue
    lassign [clock_source [[$inst findITerm CLK] getNet]] root gated
    lassign [$inst getLocation] x y
    set strip [expr {$x / $strip_dbu}]
    set along [expr {$strip % 2 ? -$y : $y}]
    set key [expr {$edge eq "L" ? "falling" : "$root [expr {$gated ? "gated" : "ungated"}]"}]
    dict lappend groups $key [list $strip $along $inst $root $gated $edge]
}

# Order the groups
# The domains follow scan_domain_order, which the crossing constraints assume. Within a domain
# the gated flops come before the ungated ones, because a shift from a gated branch into the
# earlier ungated one is safe without a latch.
set order falling
foreach domain $scan_domain_order {
    lappend order "$domain gated" "$domain ungated"
}
dict for {key members} $groups {
    if {$key ni $order} {
        error "scan flops of $key are in no domain of scan_domain_order"
    }
}
if {[dict exists $groups falling]} {
    foreach member [dict get $groups falling] {
        if {[lindex $member 3] ne [lindex $scan_domain_order 0]} {
            error "falling-edge flop [[lindex $member 2] getName] is not on [lindex $scan_domain_order 0], the first domain"
        }
    }
}
set flops {}
foreach key $order {
    if {![dict exists $groups $key]} continue
    set members [lsort -integer -index 1 [dict get $groups $key]]
    set members [lsort -integer -index 0 $members]
    puts "scan: group $key, [llength $members] flops"
    lappend flops {*}$members
}

# Cut into chains of equal length
set total [llength $flops]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# End no chain on the first stage of a synchronizer
set chains [lmap members $chains {
    set last [lindex $members end 2]
    if {[regexp {\.stage1(\$|$)} [$last getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set members
}]

# Number the chains from west to east
# Chain k takes scan_in[k] and scan_out[k], which the floorplan put at the top of the k-th strip.
set chains [lmap entry [lsort -real -index 0 [lmap members $chains {
    set sum 0.0
    foreach member $members {
        lassign [[lindex $member 2] getLocation] x
        set sum [expr {$sum + $x}]
    }
    list [expr {$sum / [llength $members]}] $members
}]] {lindex $entry 1}]

# Find a flop's QN net, or make one for a flop whose output nothing reads
proc output_net {inst} {
    global block
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__qn"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# Stitch the chains
# SI takes the previous flop's QN, so every chain inverts at each stage. A DLLx1 latch, clocked
# by the launching flop, is put where the chain changes clock or moves from an ungated to a
# gated branch. Neither a falling-edge flop nor a rising-edge flop after a falling-edge one needs
# a latch, since each captures half a period after the launch.
set lockup [$db findMaster $lockup_master]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $build/stitch/chains.tsv w]
puts $report "chain\tposition\tinstance\tclock\tgated\tlockup"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous ""
    set position 0

    # Take the scan input through a buffer by its pin
    # Sign-off wants a buffer at each switching port, and the tree step reorders the chain behind
    # this one, so the placement's repair must not remove it.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    set source [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $source
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$lockup getHeight]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    foreach member [lindex $chains $chain] {
        lassign $member strip along inst root gated edge
        set latched 0
        if {$previous ne ""} {
            lassign $previous - - last_inst last_root last_gated last_edge
            set source [output_net $last_inst]
            if {$edge eq "H" && $last_edge eq "H" && ($root ne $last_root || ($gated && !$last_gated))} {
                set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$position"]
                set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_out
                lassign [$inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set source $latch_out
                set latched 1
                incr lockups
            }
        }
        [$inst findITerm SI] connect $source
        puts $report "$chain\t$position\t[$inst getName]\t$root\t$gated\t$latched"
        set previous $member
        incr position
    }

    # Drive the scan output through a buffer
    set last_inst [lindex $chains $chain end 2]
    set tail [output_net $last_inst]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    drop_driver $port_net
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $port_net
    lassign [$last_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [llength [lindex $chains $chain]] flops"
}
close $report
puts "scan: $total flops in $scan_chains chains, $lockups lockup latches"
global_connect

write_db $build/stitch/mcw.odb
write_def $build/stitch/mcw.def
