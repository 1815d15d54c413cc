# Pin placement

# Collect the ports of each side
set edge_of {west left east right south bottom north top}
set side_ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {candidate patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $candidate
            }
        }
    }
    if {$side eq ""} {
        error "port $name has no side in pin_sides"
    }
    dict lappend side_ports $side $name
}

# Place the scan ports
# Chain k is stitched in the k-th sixteenth of the die from the west, so its two ports stand
# side by side at the top of that strip.
set strip [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {($chain + 0.5) * $strip}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - 0.48}] $die_height] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + 0.48}] $die_height] -force_to_die_boundary
}
dict set side_ports north [lsearch -all -inline -not -regexp [dict get $side_ports north] {^scan_(in|out)\[}]

# Give west, south and north their whole edge
foreach side {west south north} {
    set_io_pin_constraint -pin_names [dict get $side_ports $side] -region [dict get $edge_of $side]:*
}

# Split the east edge above the bank row
# Releases enter beside the count macros, and descriptors leave below them, near the emitter.
set release_ports [lsearch -all -inline -glob [dict get $side_ports east] rel_*]
set descriptor_ports [lsearch -all -inline -glob [dict get $side_ports east] desc_*]
set east_split [expr {$count_bottom - 2.0}]
set_io_pin_constraint -pin_names $release_ports -region right:$east_split-[expr {$core_top - 2.0}]
set_io_pin_constraint -pin_names $descriptor_ports -region right:[expr {$bank_top - 12.0}]-$east_split

# Place the other pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
