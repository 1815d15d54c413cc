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
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 2.5

# Put M9 straps under the bumps
# VDD and VSS bumps stand at a pitch of 50 um, VSS 25 um east of VDD, in a pattern centred on the
# die with at least 5 um to its edges and as many VDD as VSS columns. Every bump lands on the
# middle of its strap.
set bump_columns [expr {int(($die_width - 10.0) / ($bump_pitch / 2)) + 1}]
set bump_columns [expr {$bump_columns - $bump_columns % 2}]
set bump_first_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch / 2) / 2}]
set strap_offset [expr {$bump_first_x - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 \
    -spacing [expr {$bump_pitch / 2 - $strap_width_m9}] -pitch $bump_pitch -offset $strap_offset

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

# List the bumps
# The sign-off feeds each supply at its bumps, which are written out for its configuration.
set bump_file [open $build/floorplan/bumps.txt w]
set first_row [expr {fmod($die_height / 2 - $bump_pitch / 2, $bump_pitch)}]
for {set y $first_row} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        set x [expr {$bump_first_x + $column * $bump_pitch / 2}]
        puts $bump_file [format "%s M9 %.2f %.2f" [expr {$column % 2 ? "VSS" : "VDD"}] $x $y]
    }
}
close $bump_file
