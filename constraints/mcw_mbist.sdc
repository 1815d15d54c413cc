# mcw memory test mode

set core_period 1176
set ring_period 10000
set tck_period 20000
source constraints/mcw_clocks.sdc

# Memory test runs out of test mode.
set_case_analysis 0 [get_ports test_mode]
# Memory test runs with scan shift off.
set_case_analysis 0 [get_ports scan_en]
# The March engine's running flag holds the collars on the macros for the whole test. It is stored
# in a QN-only flop, so a low QN stands for running.
set_case_analysis 0 [get_pins {u_mbist.running*/QN}]

source constraints/mcw_ports.sdc
source constraints/mcw_crossings.sdc
