# Layout tool hooks
# Commands and options that only this layout tool has. The flow's scripts call these procedures
# and keep to OpenROAD's own commands otherwise; another tool supplies a file of its own.

# Build the clock trees, with the skew bounded so that the builder does not spend it on timing
proc build_clock_trees {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}

# Repair hold on the ends that miss it, leaving ends with slack to spare alone
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
