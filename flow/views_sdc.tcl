# Constraints of one mode after the clock tree

set stage_input $::env(FLOW_INPUT)
set mode $::env(FLOW_MODE)
set views $::env(FLOW_VIEWS)
set ::clock_tree_built 1
set sdc_file constraints/mcw_$mode.sdc
source flow/setup.tcl
file mkdir $views

# Read the constraints on the final parasitics and write them out
# The written file holds the propagated clocks and the registers that the port budgets count from.
read_spef [file rootname $stage_input].spef
read_sdc $sdc_file
write_sdc $views/mcw_$mode.sdc
puts "views: wrote $views/mcw_$mode.sdc"
