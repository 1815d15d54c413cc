# Read-back of the hand-off views

set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set readback $::env(FLOW_READBACK)
set abstract $::env(FLOW_ABSTRACT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
source flow/views_ports.tcl

# Read the kit and the block's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_$date.lib.gz
}
read_liberty $views/mcw_$corner.lib
read_verilog $readback/mcw_top.v
link_design mcw_top

# Place the block in a parent with a margin of ten rows
set margin [expr {10 * 0.27}]
set width [expr {$die_width + 2 * $margin}]
set height [expr {$die_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
place_inst -name u_mcw -location [list $margin $margin] -status FIRM
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set instance [$block findInst u_mcw]
puts "readback: [[$instance getMaster] getName] placed at [$instance getLocation] [$instance getOrient]"
write_def $readback/mcw_top_$corner.def

# List what the parent sees of the block
proc microns {box} {
    global micron
    format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $micron}
    }]
}
set seen [open $readback/seen_$corner.txt w]
puts $seen "corner $corner"
set master [$instance getMaster]
puts $seen [format "master %s %.3f %.3f" [$master getName] \
    [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
puts $seen "instance [microns [$instance getBBox]]"
set transform [$instance getTransform]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            set box [$geometry getBox]
            $transform apply $box
            puts $seen [format "pin %s %s %s %s %s" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                [[$geometry getTechLayer] getName] [microns $box]]
        }
    }
}
foreach obstruction [$master getObstructions] {
    set box [$obstruction getBox]
    $transform apply $box
    puts $seen "obstruction [[$obstruction getTechLayer] getName] [microns $box]"
}
foreach port [get_lib_pins mcw_$corner/mcw/*] {
    puts $seen "liberty [get_name $port] [get_property $port direction]"
}

# Time the block's ports in the parent
# The block's clock pins take the parent's clocks, which reach them with no delay. The block's
# port constraints then name virtual clocks of their own, one for each clock, which stand for
# the neighbours' registers. These are clocked at the block's mean arrival, from which the
# budgets count. The parent must derate the model as the block derates its cells, because the
# model's clock-to-output arcs come without the derates (5% fast at SS), while its input checks
# carry them.
proc sdc_value {path pattern} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line $pattern $text -> value]} {
        error "readback: $path has no line like '$pattern'"
    }
    return $value
}
set core_period [sdc_value constraints/mcw_func.sdc {^set core_period (\S+)$}]
set ring_period [sdc_value constraints/mcw_func.sdc {^set ring_period (\S+)$}]
set tck_period [sdc_value constraints/mcw_func.sdc {^set tck_period (\S+)$}]
foreach {clock period} [list core_clk $core_period ring_clk $ring_period tck $tck_period] {
    set early [sdc_value $views/mcw_$corner.ports "^arrival $clock (\\S+) "]
    set late [sdc_value $views/mcw_$corner.ports "^arrival $clock \\S+ (\\S+) "]
    create_clock -name ${clock}_pin -period $period [get_ports $clock]
    set_propagated_clock [get_clocks ${clock}_pin]
    create_clock -name $clock -period $period
    set_clock_latency -min $early [get_clocks $clock]
    set_clock_latency -max $late [get_clocks $clock]
    puts $seen "arrival $clock $early $late"
}
foreach side {setup hold} {
    set_clock_uncertainty -$side [sdc_value constraints/mcw_clocks.sdc "^set_clock_uncertainty -$side (\\S+) "] [all_clocks]
}
foreach {timing kind} {early cell_delay late cell_delay early net_delay late net_delay} {
    set_timing_derate -$timing -$kind [sdc_value constraints/mcw_clocks.sdc "^set_timing_derate -$timing -$kind (\\S+)\$"]
}
source constraints/mcw_ports.sdc

# Show one input path, one output path and one hold path, then list every port
report_checks -from [get_ports cell_valid] -digits 2
report_checks -to [get_ports cell_ready] -digits 2
report_checks -from [get_ports cell_valid] -path_delay min -digits 2
write_port_slacks $seen
close $seen
puts "readback: wrote $readback/seen_$corner.txt"
