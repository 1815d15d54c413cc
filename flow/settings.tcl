# mcw layout settings

# Floorplan
# Outline frozen with the RTL at 879d5d7: 23,547 um2 after scan replacement (cells, taps, port
# buffers and the 14 macros) at 54% of a core of 652 rows of 4,588 sites.
set die_width 250.992
set die_height 179.28
set core_margin 1.62
set utilization_target 54
set utilization_ceiling 60
set site asap7sc7p5t
set macro_halo 2.0
set south_band 20.0
set bank_channel 20.0
set table_channel 12.0
set top_band 5.4
set east_strip 15.0

# Pins
# Each entry is a side and the glob patterns of the ports that go there.
set pin_sides {
    west  {cell_*}
    east  {rel_* desc_*}
    south {rd_*}
    north {ring_* tck trst_n tms tdi tdo core_clk core_rst_n ring_clk ring_rst_n test_mode scan_en scan_in* scan_out*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
# Bump sites of the specification (section Power grid): a 50 um grid, VDD where the column and
# row indices have an even sum counted from the south-west site, VSS elsewhere, so that any two
# bumps stand 50 um apart and each net has 10 sites.
set bump_x {24.74 74.74 124.74 174.74 224.74}
set bump_y {14.1 64.1 114.1 164.1}
# M8 and M9 carry only power: 2 um straps (the widest M8 allows) at a pitch of 6.25 um for each
# net, VDD and VSS 3.125 um apart (1.125 um of space, above the 1 um that wide straps need).
# A whole number of pitches fits between two bump sites, so each site has a crossing of its
# own net's M8 and M9 straps 1.5625 um from its centre, which is its feed point.
set upper_strap_width 2.0
set upper_strap_pitch 6.25

# Scan
set scan_chains 16
set scan_domain_order {tck ring_clk core_clk}
set scan_balance_pct 2
set lockup_master DLLx1_ASAP7_75t_R

# Spare cells
# One cluster holds the cells of a small control change with its drive and hold repair. The kit
# has no two-input mux, so AO22 with a spare inverter stands in for one. The clusters come to
# about 2% of the standard-cell area (specification, section Spare cells).
set spare_cluster {
    SDFHx1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    INVx3_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AO21x1_ASAP7_75t_R 1
    OA21x2_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 1
    HB1xp67_ASAP7_75t_R 1
    TIEHIx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_rows 3
set spare_clusters 68

# Placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, not at the platform's mean value.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
# A clock gate with at least gate_split_loads registers spread over gate_split_span um (width
# and height together) in two clusters at least half that far apart is split in two before the
# tree is built.
set gate_split_loads 16
set gate_split_span 100.0
# Each macro gate's tap on the trunk is picked for a lead of macro_clock_lead at the macro pin on
# the placement estimate, on which the gate (ICGx8DC on 25 fF) takes macro_gate_delay and the
# buffer at the tap, which drives the wire to the gate, macro_tap_delay. The routed lead comes out
# lower, since the wires slow the taps, and must stay inside the specification's range (section
# Core timing).
set macro_clock_lead 120
set macro_gate_delay 45
set macro_tap_buffer BUFx6f_ASAP7_75t_L
set macro_tap_delay 30
set tdo_clock_buffer BUFx4_ASAP7_75t_L
set tdo_clock_lead 300
set tree_delay_cell HB1xp67_ASAP7_75t_R
set tree_trim_cell BUFx2_ASAP7_75t_R

# Timing repair
set setup_margin 10
set hold_margin 0
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9
set route_adjustment 0.25
set route_adjustment_horizontal {M2 0.2 M4 0.05 M6 0.1}

# Hold repair on the routed wires
set hold_pad_small BUFx2_ASAP7_75t_R
set hold_pad_large HB1xp67_ASAP7_75t_R
set eco_hold_margin 3
set eco_crossing_margin 5

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
