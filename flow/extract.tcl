# Extraction as sign-off reads it

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_INPUT)

# Give the cuts the platform's via resistances
# The technology LEF leaves them at zero. The values are those of the platform's RC script, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)
