# First global placement

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
file mkdir $build/global

# Place for wire length alone, so that the chains can be stitched by location
global_placement -density $place_density

write_db $build/global/mcw.odb
write_def $build/global/mcw.def
