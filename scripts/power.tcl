# Power of one activity window

set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(POWER_NETLIST)
set def $::env(POWER_DEF)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set report $::env(POWER_REPORT)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# Read the cell views and the typical libraries
# Power is judged at the typical corner. The macros have a typical view only.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the design and its parasitics
# Without a SPEF the placed DEF is read instead of the netlist, so that wires can be
# estimated from the placement. A netlist with its clock trees is timed with propagated clocks,
# so that the tree's own slews set the power of the cells it drives.
set ::clock_tree_built [expr {[info exists ::env(POWER_CLOCKS)] && $::env(POWER_CLOCKS) eq "propagated"}]
if {[file exists $spef]} {
    puts "power: netlist $netlist, parasitics $spef"
    read_verilog $netlist
    link_design mcw
    read_sdc constraints/mcw_func.sdc
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    puts "power: placed design $def, parasitics estimated from the placement"
    read_def $def
    read_sdc constraints/mcw_func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement of $def"
}

# Read the activity of the window
puts "power: activity $saif"
read_saif -scope mcw_tb/dut $saif

# Report the annotation and the power by group
puts "power: computing"
set out [open $report w]
puts $out "parasitics: $parasitics, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
puts $out "activity: $saif"
close $out
report_activity_annotation >> $report
report_power -digits 5 >> $report

# Report each macro with its master
set macros {}
foreach macro $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        lappend macros $cell
    }
}
puts "power: [llength $macros] macros"
set out [open $report a]
foreach cell $macros {
    puts $out "macro [get_full_name $cell] [get_property $cell ref_name]"
}
close $out
if {[llength $macros]} {
    report_power -instances $macros -digits 5 >> $report
}
puts "power: wrote $report"
