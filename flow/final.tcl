# Fill and final views

set stage_input $::env(FLOW_INPUT)
set corners {SS FF}
set ::clock_tree_built 1
set sdc_file constraints/mcw_func.sdc
source flow/setup.tcl
file mkdir $build/final

# Fill every row
# Plain fillers only, since decap cells put in after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the wires
check_antennas -report_file $build/final/antenna.rpt
detailed_route -check_only -output_drc $build/final/drc.rpt

# Save the layout before extraction, which drops the router's patches
write_db $build/final/mcw.odb
write_def $build/final/mcw.def
write_verilog -remove_cells $physical_cells $build/final/mcw.v

# Extract the wires as sign-off does and time both corners
exec env FLOW_INPUT=$build/final/mcw.def FLOW_OUTPUT=$build/final/mcw.spef \
    openroad -no_splash -exit -threads 8 flow/extract.tcl > $build/final/extract.log 2>@1
read_spef $build/final/mcw.spef
# Read the constraints again, since the port budgets count from the mean clock arrival that the
# extracted wires give.
read_sdc $sdc_file
puts [format "final: func mode, setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [worst_slack -max -corner SS] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
report_design_area
