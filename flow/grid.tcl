# Power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the core grid
# Rails on M1 and M2, straps on M3 and M6 to M9. M9 is the block's supply pin layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# Draw M8 and M9 under the bumps
# Each net's M8 and M9 straps cross 1.5625 um south-west (VDD) or north-east (VSS) of every bump
# site, so a VDD strap runs 1.5625 um west of each site column and a VSS strap as far east.
# The offsets count from the core's edge to a strap's centre, as pdngen reads -offset, and both
# nets start within the first pitch.
set half_pitch [expr {$upper_strap_pitch / 2}]
set feed_offset [expr {$half_pitch / 2}]
proc first_strap {site core_edge} {
    global upper_strap_pitch feed_offset
    return [expr {fmod($site - $feed_offset - $core_edge, $upper_strap_pitch)}]
}
set m9_vdd [first_strap [lindex $bump_x 0] $core_left]
set m8_vdd [first_strap [lindex $bump_y 0] $core_bottom]
foreach {layer offset} [list M8 $m8_vdd M9 $m9_vdd] {
    add_pdn_stripe -grid core -layer $layer -width $upper_strap_width \
        -spacing [expr {$half_pitch - $upper_strap_width}] -pitch $upper_strap_pitch \
        -offset $offset
}

# Join the layers
# The cut pitches on M6 to M7 and M8 to M9 keep the via arrays inside the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Draw the macro grids
# M5 straps cross the M4 supply pins of every macro and join the core grid on M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.552 -pitch 1.92 -offset 0.96
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# List the bumps and their feed points
# Each line gives the net, the bump site and the feed point on the net's own M8 and M9 straps,
# which sign-off takes as the supply's sources.
set bump_file [open $build/floorplan/bumps.txt w]
for {set row 0} {$row < [llength $bump_y]} {incr row} {
    for {set column 0} {$column < [llength $bump_x]} {incr column} {
        set x [lindex $bump_x $column]
        set y [lindex $bump_y $row]
        if {($row + $column) % 2 == 0} {
            set net VDD
            set sign -1
        } else {
            set net VSS
            set sign 1
        }
        puts $bump_file [format "%s M9 %.4f %.4f %.4f %.4f" $net $x $y \
            [expr {$x + $sign * $feed_offset}] [expr {$y + $sign * $feed_offset}]]
    }
}
close $bump_file
