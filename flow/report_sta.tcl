# Timing cross-check of a mode in the static timer

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)

# Read the libraries at SS
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the placed netlist and its wire estimates
read_verilog $build/place/mcw.v
link_design mcw
read_sdc constraints/mcw_$mode.sdc
read_spef $build/place/mcw.spef

set summary [open $build/place/report/$mode.sta.txt w]
puts $summary [format "%s SS setup wns %.1f tns %.1f" $mode [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary
report_checks -path_delay max -group_path_count 5 -format end >> $build/place/report/$mode.sta.txt
