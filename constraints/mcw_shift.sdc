# mcw scan shift mode

set core_period 10000
set ring_period 10000
set tck_period 10000
source constraints/mcw_clocks.sdc

# Shift runs in test mode, with every reset taken from core_rst_n.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The three clocks come from one tester clock in shift and are timed against each other, so that
# the lockup latches and shift hold between domains are checked. There are no crossing bounds here.
source constraints/mcw_ports.sdc
