# mcw port budgets

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set tck_outside [at_mean_arrival tck]

# Cell input, west
set cell_inputs [get_ports {cell_valid cell_sop cell_eop cell_group[*] cell_data[*]}]
set_input_delay {*}$core_outside -min 0 $cell_inputs
set_input_delay {*}$core_outside -max 470 $cell_inputs
set_output_delay {*}$core_outside -min 0 [get_ports cell_ready]
set_output_delay {*}$core_outside -max 470 [get_ports cell_ready]

# Release, east
set release_inputs [get_ports {rel_valid rel_data[*]}]
set_input_delay {*}$core_outside -min 0 $release_inputs
set_input_delay {*}$core_outside -max 530 $release_inputs
set_output_delay {*}$core_outside -min 0 [get_ports rel_ready]
set_output_delay {*}$core_outside -max 530 [get_ports rel_ready]

# Descriptor, east
set descriptor_outputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports desc_credit]
set_input_delay {*}$core_outside -max 590 [get_ports desc_credit]
set_output_delay {*}$core_outside -min 0 $descriptor_outputs
set_output_delay {*}$core_outside -max 590 $descriptor_outputs

# Payload read, south
set read_inputs [get_ports {rd_valid rd_handle[*] rd_beat}]
set read_outputs [get_ports {rd_ready rd_data_valid rd_data[*]}]
set_input_delay {*}$core_outside -min 0 $read_inputs
set_input_delay {*}$core_outside -max 640 $read_inputs
set_output_delay {*}$core_outside -min 0 $read_outputs
set_output_delay {*}$core_outside -max 640 $read_outputs

# Register ring, north
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_inputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_outputs

# TAP, north
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -max [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]
set_output_delay {*}$tck_outside -max [expr {0.5 * $tck_period}] [get_ports tdo]

# The tdo register, the only one on the falling edge of tck, has no room in a budget of half the
# period. The tree clocks it 300 ps ahead of the other TAP port registers. Until the tree exists
# that offset is given as ideal latency, which goes again once the tree gives the real one.
set tdo_clock_pin [all_registers -fall_clock tck -edge_triggered -clock_pins]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -300 $tdo_clock_pin
} else {
    unset_clock_latency $tdo_clock_pin
}

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_input_delay {*}$tck_outside 0 [get_ports trst_n]

# core_rst_n enters two-flop synchronizers (all three in test mode), so it needs only a bound of
# one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# core_rst_n is asynchronous to every clock, so it has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n enters the ring clock's two-flop synchronizer, so it needs only a bound of one ring
# period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# ring_rst_n is asynchronous to ring_clk, so it has no hold relation.
set_false_path -hold -from [get_ports ring_rst_n]
# trst_n enters the two-flop synchronizer of tck, so it needs only a bound of one tck period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
# trst_n is asynchronous to tck, so it has no hold relation.
set_false_path -hold -from [get_ports trst_n]

# Test pins and scan ports
# The tester takes 30% of the core period on each side. The first flop of chain 0 captures
# scan_in[0] on the falling edge of tck, which still leaves it about 1.7 ns in shift.
set test_inputs [get_ports {test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $test_inputs
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports {scan_out[*]}]

# Scan enable
# scan_en is timed in two windows. As a scan port it gets the tester's 30% of the core period
# after the rising edge, like scan_in. The tester's own rule changes it 1 ns to 2 ns after a
# falling edge of the shift clock (production test, Shift), which is added as a second window.
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports scan_en]
set scan_enable_early 1000
set scan_enable_late 2000
set_input_delay {*}$core_outside -clock_fall -add_delay -min $scan_enable_early [get_ports scan_en]
set_input_delay {*}$core_outside -clock_fall -add_delay -max $scan_enable_late [get_ports scan_en]
