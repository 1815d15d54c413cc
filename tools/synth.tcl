# mcw synthesis

lassign $argv out_dir contexts
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# Read the standard cells at SS, all three thresholds
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros last, since the first library sets the units
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layers and cell sizes for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Bar cells
# Flops are limited to those with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), since layout
# swaps them.
# Scan flops, lockup latches and clock gates come only from layout or the RTL, and the sub-unit
# drive cells are barred as the platform bars them, for pin access.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the design
# Modules stay as groups of cells, so that every cell's name starts with its unit. Logic still
# moves across their borders.
read_rtl -top mcw -parameter CONTEXTS=$contexts {*}$sources
set_keep_hierarchy -all -across

# Keep the registers as written
# Registers keep their names and polarity, so that equivalence and the scan swap find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
read_sdc -read_dir /opt/signoff constraints/mcw_func.sdc

# Keep the instantiated clock gates, the always-enabled ones too
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Keep both tie cells of each revision bit, so that a metal change can select either
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ TIE*}]

# Synthesize
synthesize -effort high -stages $out_dir/stages

# Write the results
write_netlist -flat -paths $out_dir/mcw.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
