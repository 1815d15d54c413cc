# Placement

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
file mkdir $build/place

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew and load
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place/mcw.odb
write_def $build/place/mcw.def
write_verilog $build/place/mcw.v
estimate_parasitics -placement -spef_file $build/place/mcw.spef
report_design_area
