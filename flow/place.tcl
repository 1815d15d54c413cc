# Placement

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
file mkdir $build/place

# Buffer the ports that meet logic
# A port whose pin reaches a gate rather than a register gets a buffer of its own, so that its
# load and slew are those of one cell. A port on a register or an inverter needs none, and clock
# ports are left to the tree.
set block [ord::get_db_block]
set port_buffers 0
set pinned {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk tck}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} continue
        if {![regexp {^SDF[HL]x} [$master getName]] || $pin ni {D SI QN}} {
            set logic 1
        }
    }
    if {!$logic} continue
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -buffer_cell $port_buffer -buffer_name port_buffer_$name -net_name port_net_$name]
    } else {
        set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] \
            -buffer_cell $port_buffer -buffer_name port_buffer_$name -net_name port_net_$name]
    }
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    lappend pinned [list $bterm [$block findInst [get_full_name $buffer]]]
    incr port_buffers
}
puts "place: $port_buffers ports buffered"

# Collect the row pieces and the stretches that fixed cells hold
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pieces {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend pieces [list $y $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set held [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
}

# Hold each macro's halo as well
# Rows run through the halo, and a bank's wrapper cells must stay in their channel, which
# starts at the halo's edge.
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach piece $pieces {
        set y [lindex $piece 0]
        if {$y + $row_height <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
        dict lappend held $y [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
}

# Put a cell on the free site nearest a point, and fix it there
proc place_by_pin {inst pin_x pin_y {span {}}} {
    global pieces held row_height site_width reach
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance ""
    foreach piece $pieces {
        lassign $piece y left right orient
        set centre_y [expr {$y + $row_height / 2}]
        if {abs($centre_y - $pin_y) > $reach} continue
        if {[llength $span] && ($centre_y < [lindex $span 0] || $centre_y > [lindex $span 1])} continue
        set taken [expr {[dict exists $held $y] ? [lsort -integer -index 0 [dict get $held $y]] : {}}]
        set free_from $left
        foreach stretch [concat $taken [list [list $right $right]]] {
            lassign $stretch start end
            if {$end <= $left || $start > $right} continue
            if {$start - $free_from >= $width} {
                set x [expr {max($free_from, min($pin_x - $width / 2, $start - $width))}]
                set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
                set distance [expr {abs($x + $width / 2 - $pin_x) + abs($centre_y - $pin_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $x $y $orient]
                }
            }
            set free_from [expr {max($free_from, $end)}]
        }
    }
    if {$best eq ""} {
        error "no free site within [expr {$reach / 1000.0}] um of [$inst getName]"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend held $y [list $x [expr {$x + $width}]]
}

# Put each port buffer on the free site nearest its pin, and fix it there
# A movable buffer is drawn by the global placer towards its loads, up to 108 um into the core
# on the west edge, and a block model lumps that wire at the pin. Each buffer is held FIRM, so
# that placement, repair and legalization of every later stage leave it by its pin, and its
# pin's net is dont_touch, so that repair puts no cell ahead of it.
set reach [expr {40 * $row_height}]
foreach entry $pinned {
    lassign $entry bterm inst
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    place_by_pin $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
}

# Put each macro clock gate beside its macro clock pin
# The gate drives the pin alone, and the clock tree stage feeds it from the trunk where it
# stands, as the 2.0 flow did with the macro's clock buffer. It goes on the pin's side of the
# macro, within the macro's height, so that a bank's gates stay in the bank's channel.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set gate [macro_clock_gate $iterm]
        set pin [$iterm getBBox]
        set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 + $side * ($halo + [[$gate getMaster] getWidth] / 2)}]
        place_by_pin $gate $x [expr {([$pin yMin] + [$pin yMax]) / 2}] [list [$box yMin] [$box yMax]]
        $gate setDoNotTouch 1
        lappend macro_gates $gate
    }
}
puts "place: [llength $macro_gates] macro clock gates by their pins"

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew and load
estimate_parasitics -placement
repair_design

# Legalize
# The macro gates are let go for this step alone. Held FIRM on the chosen sites, all 17 failed
# the legalizer's layer check (DPL-0010), and the legalizer moves each only to the nearest site
# that passes.
foreach gate $macro_gates {
    $gate setPlacementStatus PLACED
}
legalize $build/place/unplaced.json
foreach gate $macro_gates {
    $gate setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place/mcw.odb
write_def $build/place/mcw.def
write_verilog $build/place/mcw.v
estimate_parasitics -placement -spef_file $build/place/mcw.spef
puts [format "place: after legalization, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_design_area
