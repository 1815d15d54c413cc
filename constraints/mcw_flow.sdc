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
