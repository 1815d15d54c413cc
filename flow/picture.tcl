# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(FLOW_INPUT)
set image $::env(FLOW_OUTPUT)
set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 0.25}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Draw cells and macros over the grid's upper straps
# The picture is drawn in the viewer, which gets the commands as a script and closes after them.
proc draw_picture {} {
    global image resolution
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M2" visible false
    gui::set_display_controls "Layers/M3" visible false
    gui::set_display_controls "Layers/M6" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    save_image -resolution $resolution $image
}
gui::show draw_picture false
