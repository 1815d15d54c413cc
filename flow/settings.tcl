# mcw layout settings

# Floorplan
# The outline holds the scan-replaced cells, taps and the 14 macros, about 23,100 um2 at
# CONTEXTS = 32, at 54% of a core of 648 rows of 4,560 sites.
set die_width 249.48
set die_height 178.2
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
set bump_pitch 50.0
set strap_width_m9 1.6

# Scan
set scan_chains 16
set scan_domain_order {tck ring_clk core_clk}
set scan_balance_pct 2
set lockup_master DLLx1_ASAP7_75t_R

# Placement
set place_density 0.62

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9
