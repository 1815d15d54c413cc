# mcw scan shift mode

set core_period 10000
set ring_period 10000
set tck_period 10000
source constraints/mcw_clocks.sdc

# Shift runs in test mode, with every reset taken from core_rst_n.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that its paths to every flop's and clock gate's test enable are timed
# from the tester's windows (mcw_ports.sdc).

# The three clocks come from one tester clock in shift and are timed against each other, so that
# the lockup latches and shift hold between domains are checked. There are no crossing bounds here.
source constraints/mcw_ports.sdc
