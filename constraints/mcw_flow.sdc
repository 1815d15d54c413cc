# mcw layout constraints

# The layout times the functional clocks with test_mode and scan_en left free, so that the
# scan paths and the test muxes get the same repair as the functional logic. The mode files
# hold those pins by case analysis.
set core_period 1176
set ring_period 10000
set tck_period 20000
source constraints/mcw_clocks.sdc
source constraints/mcw_ports.sdc
source constraints/mcw_crossings.sdc

# Scan enable
# In the shift mode scan_en's windows leave its tree 3 ns from the falling-edge window (10 ns
# less 5 ns and 2 ns) and 7 ns from the rising-edge one. Four core periods leave it 2.1 ns and
# 4.4 ns here (4 x 1176 ps less 588 ps and 2 ns, or less 30% of 1176 ps), so the layout never
# times it looser than sign-off, and repair does not chase the clock gates' test enables at the
# core period.
set_multicycle_path -setup 4 -from [get_ports scan_en]
# The hold check stays on the edge before the launch, as for any path with a multicycle setup.
set_multicycle_path -hold 3 -from [get_ports scan_en]
# Its paths to the ring and TAP flops get the same bound, in place of the crossing's one core
# period, which is meant for the functional crossings.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {ring_clk tck}] \
    [expr {4 * $core_period}]
