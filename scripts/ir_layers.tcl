# Drop by layer

# Read the layout that a sign-off run judged
# IR_RUN is that run's folder. The net's analysis script there gives the layer resistances,
# the instance powers (macro figures included) and the feed points, which are read as data.
set run $::env(IR_RUN)
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
namespace eval ::so {}
set script [open $run/ir/$net_name.tcl]
while {[gets $script line] >= 0} {
    if {[regexp {^set ::so::(ohms|watts|sources|volts) } $line]} {
        eval $line
    }
}
close $script
read_db $run/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# Set the supplies, resistances and powers
dict for {layer ohms} $::so::ohms {
    [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::so::watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    }
}

# Feed the net at its sources alone
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {
    odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# Dump the drop map of each layer
gui::set_heatmap IRDrop Net $net_name
gui::set_heatmap IRDrop Corner [sta::cmd_scene]
gui::set_heatmap IRDrop GridX 2
gui::set_heatmap IRDrop GridY 2
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out/$net_name.$layer.csv
    puts "ir layers: wrote $out/$net_name.$layer.csv"
}
