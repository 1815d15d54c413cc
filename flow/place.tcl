# Placement

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
file mkdir $build/place

# Buffer the ports that meet logic
# A port whose pin reaches a gate rather than a register gets a buffer of its own, so that its
# load and slew are those of one cell. A port on a register or an inverter needs none, and clock
# ports are left to the tree.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk tck}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} continue
        if {![regexp {^SDF[HL]x} [$master getName]] || $pin ni {D SI QN}} {
            set logic 1
        }
    }
    if {!$logic} continue
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -buffer_cell $port_buffer -buffer_name port_buffer_$name -net_name port_net_$name]
    } else {
        set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] \
            -buffer_cell $port_buffer -buffer_name port_buffer_$name -net_name port_net_$name]
    }
    set_dont_touch $buffer
    incr port_buffers
}
puts "place: $port_buffers ports buffered"

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew and load
estimate_parasitics -placement
repair_design

# Legalize
legalize $build/place/unplaced.json
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place/mcw.odb
write_def $build/place/mcw.def
write_verilog $build/place/mcw.v
estimate_parasitics -placement -spef_file $build/place/mcw.spef
report_design_area
