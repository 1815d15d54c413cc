# Hand-off views of one corner

set stage_input $::env(FLOW_INPUT)
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
set corners [list $corner]
set ::clock_tree_built 1
set sdc_file constraints/mcw_func.sdc

# Drop the port drivers
# The parent's own cells drive the ports, so the model must not count a driver into its arcs. The
# command is put back for the port report below.
rename set_driving_cell port_driver
proc set_driving_cell {args} {}

source flow/setup.tcl
source flow/views_ports.tcl
file mkdir $views

# Read the constraints on the final parasitics
# Port budgets count from the mean clock arrival, which the extracted wires give.
read_spef [file rootname $stage_input].spef
read_sdc $sdc_file

# Write the timing model
set liberty $views/mcw_$corner.lib
write_timing_model -library_name mcw_$corner -cell_name mcw $liberty

# Put the footprint and the leakage into the model
# The model carries the area of the cells, where a parent needs the die that it places. Leakage
# is given in the model's unit of 1 pW.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
with_output_to_variable power_text {report_power -format json -digits 6}
if {![regexp {"Total": *\{[^\}]*"leakage": *([-+.e0-9]+)} $power_text -> leakage]} {
    error "views: no total leakage in the power report"
}
set file [open $liberty]
set text [read $file]
close $file
if {![regsub {(\n *)area : [0-9.]+;} $text [format {\1area : %.4f;\1cell_leakage_power : %.1f;} $die_area [expr {$leakage * 1e12}]] text]} {
    error "views: no area in $liberty"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts [format "views: wrote %s, area %.1f um2, leakage %.3f mW" $liberty $die_area [expr {$leakage * 1e3}]]

# Time the ports with their drivers
rename set_driving_cell ""
rename port_driver set_driving_cell
read_sdc $sdc_file

# Report each port's worst slack, and the clock arrival that the budgets count from
# Port delays count from the register nearest the mean arrival, early for hold and late for
# setup. The read-back gives these arrivals to its neighbours' clocks and compares its timing of
# the model with these slacks.
set report [open $views/mcw_$corner.ports w]
foreach clock {core_clk ring_clk tck} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts $report [format "arrival %s %.2f %.2f %s" $clock [get_property $reference arrival_min_rise] \
        [get_property $reference arrival_max_rise] [get_full_name $reference]]
}
write_port_slacks $report
close $report
puts "views: wrote $views/mcw_$corner.ports"

# Copy the parasitics
# The platform has one set of extraction rules, so every corner gets the same wires.
# The copy takes the time of writing, so that make does not take it for older than its inputs.
file copy -force [file rootname $stage_input].spef $views/mcw_$corner.spef
file mtime $views/mcw_$corner.spef [clock seconds]

# Write the abstract, the netlists and the supply shapes once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/mcw.raw.lef
    write_verilog -include_pwr_gnd $views/mcw_physical.v
    write_verilog -remove_cells $physical_cells $views/mcw.v

    # List the straps above the signal layers for the abstract's supply pins
    set shapes [open $views/mcw.straps w]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                puts $shapes [format "%s %s %.3f %.3f %.3f %.3f" $net $layer \
                    [expr {double([$wire xMin]) / $micron}] [expr {double([$wire yMin]) / $micron}] \
                    [expr {double([$wire xMax]) / $micron}] [expr {double([$wire yMax]) / $micron}]]
            }
        }
    }
    close $shapes
    puts "views: wrote the raw abstract, both netlists and the straps"
}
