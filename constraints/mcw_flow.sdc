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
# scan_en is held constant in every sign-off mode and switches only between shift and capture,
# with the tester's dead cycles around it. The layout therefore gives its paths eight core
# periods, so that repair does not chase the clock gates' test enables at the core period.
set_multicycle_path -setup 8 -from [get_ports scan_en]
# The hold check stays on the launch edge, as for any path with a multicycle setup.
set_multicycle_path -hold 7 -from [get_ports scan_en]
