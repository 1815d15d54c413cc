# Routing

set stage_input $::env(FLOW_INPUT)
set corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $build/route
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Route the clock nets without the tree's non-default rule
# Global routing reads a net with the double-spacing rule far slower than it extracts (the core
# root stage 51 ps against 30 ps), so hold repair here trusted a late clock at u_cellbuf and
# rd_data lost up to 22 ps of output hold at sign-off. Plain clock wires give an estimate that
# agrees with extraction.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr ndr_nets
}
puts "route: non-default rule taken off $ndr_nets clock nets"

# Keep vias off the macro pins
# The macros' signal pins are 24 nm squares on the M4 edge, and on fakeregfile_128x64 they abut
# the ends of the macro's own M4 supply stripes. A via dropped onto such a pin puts its M4
# enclosure on the stripe, so M5 and V4 are blocked over the pin column and every pin is
# entered along its M4 track from outside.
set pin_keepout [expr {round(0.06 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach layer {M5 V4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$edge - $pin_keepout}] [$box yMin] \
            [expr {$edge + $pin_keepout}] [$box yMax]
    }
}

# Route on the gcell grid
# Signals stay on M2 to M7 and leave M8 and M9 to the grid. A quarter of each vertical layer is
# held back for the detailed router's vias and pin access. The horizontal layers hold back less,
# because the read bus across the south band and the write bus above the banks run on them.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
dict for {layer adjustment} $route_adjustment_horizontal {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route/congestion.rpt -congestion_iterations 150 -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routed wires
# setup.tcl reads them before any wire is estimated, so the reference register of the port
# budgets is chosen on pin loads alone. On the global routes of 1.1 that register was clocked
# 20 ps after the mean at FF, which cost every core_clk output as much hold slack.
read_sdc $sdc_file
estimate_parasitics -global_routing
align_output_hold FF
write_output_hold FF $build/route/output_hold_FF.tsv
puts [format "route: at global route, setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [worst_slack -max] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold $hold_margin
set_dont_use $hold_cells
legalize $build/route/unplaced.json
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "route: after repair, setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [worst_slack -max] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
write_db $build/route/global.odb

# Route in detail
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route/antenna.rpt

write_db $build/route/mcw.odb
write_def $build/route/mcw.def
