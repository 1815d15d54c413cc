# Hand-off views

set stage_input $::env(FLOW_INPUT)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set sdc_file constraints/mcw_func.sdc
source flow/setup.tcl
file mkdir $build/views

# Drop the port drivers
# The parent's own cells drive the ports, so the model must not count a driver into its arcs.
proc set_driving_cell {args} {}

# Read the constraints on the final parasitics
read_spef $build/final/mcw.spef
read_sdc $sdc_file

# Write the timing model of this corner
write_timing_model -library_name mcw_$corner -cell_name mcw $build/views/mcw_$corner.lib
puts "views: wrote $build/views/mcw_$corner.lib"

# Write the abstract, netlist, parasitics and constraints once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/mcw.lef
    write_verilog -remove_cells $physical_cells $build/views/mcw.v
    file copy -force $build/final/mcw.spef $build/views/mcw.spef
    write_sdc $build/views/mcw.sdc
    puts "views: wrote the abstract, netlist, parasitics and constraints"
}
