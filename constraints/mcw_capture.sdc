# mcw at-speed capture mode

set core_period 1176
set ring_period 10000
set tck_period 20000
source constraints/mcw_clocks.sdc

# Capture runs in test mode, which forces the macro read data to zero and takes every reset
# from core_rst_n.
set_case_analysis 1 [get_ports test_mode]
# Capture pulses load functional data, so scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source constraints/mcw_ports.sdc
source constraints/mcw_crossings.sdc
