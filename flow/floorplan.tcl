# Floorplan

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build/floorplan

# Keep the revision tie cells and their nets
# Each bit of the metal revision has a high and a low tie cell, and a metal change moves the
# bit's loads from one to the other, so repair must neither remove nor share them.
foreach inst [$block getInsts] {
    if {![regexp {\.u_(revision|version)\.g_bit} [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# Make the die and rows
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl

# Cut rows and place taps
# The tap cell also caps the row ends, so the short rows beside macros stay within reach of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl
source flow/grid.tcl

# Save the floorplan
write_db $build/floorplan/mcw.odb
write_def $build/floorplan/mcw.def
report_design_area
