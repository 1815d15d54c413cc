# mcw functional mode

set core_period 1176
set ring_period 10000
set tck_period 20000
source constraints/mcw_clocks.sdc

# Functional use holds both test pins low.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds scan shift off, so every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/mcw_ports.sdc
source constraints/mcw_crossings.sdc
