# Netlist for the equivalence check

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
set block [ord::get_db_block]

# Remove the scan outputs
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Write the netlist without taps
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FLOW_OUTPUT)
