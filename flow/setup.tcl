# Design setup

source flow/settings.tcl
# Procedures of the layout tool in use (FLOW_HOOKS, set by the tool's make include). Scripts run
# in OpenROAD itself (extraction, pictures) call none of them.
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# Read the timing libraries
# Layout times the slow corner. Reports add the fast one for hold.
if {![info exists corners]} {
    set corners {SS}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set liberty_files($corner) {}
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend liberty_files($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend liberty_files($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        lappend liberty_files($corner) $platform/lib/NLDM/$macro.lib
    }
    foreach file $liberty_files($corner) {
        read_liberty {*}$corner_option $file
    }
}

# Read the design
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $stage_input
    link_design mcw
}

# Read the constraints
if {![info exists sdc_file]} {
    set sdc_file constraints/mcw_flow.sdc
}
read_sdc $sdc_file

# Set the wire parasitics
# The platform gives M8 and M9 no resistance, which stops a drop analysis of the grid.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar cells from repair
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* *x1p*_ASAP7* *xp*_ASAP7*}
