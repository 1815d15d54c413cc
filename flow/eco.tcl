# Hold repair on the routed layout

set stage_input $::env(FLOW_INPUT)
set mode $::env(FLOW_MODE)
set corners {SS FF}
set ::clock_tree_built 1
set sdc_file constraints/mcw_$mode.sdc
source flow/setup.tcl
file mkdir $build/eco
set rules $platform/rcx_patterns.rules

# Extract the wires and read a mode's constraints on them
# The constraints follow the extraction, since the port budgets count from the mean clock
# arrival that the extracted wires give.
proc time_mode {mode label} {
    global rules
    extract_parasitics -ext_model_file $rules
    read_sdc constraints/mcw_$mode.sdc
    puts [format "eco: %s %s, setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $mode $label \
        [worst_slack -max -corner SS] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
}

# Pad the ends that miss hold with delay cells
# The repair's own hold pass reads the port inputs against other references than sign-off, so
# each end that misses in sign-off's reading gets cells in front of its pin, one for about
# every 30 ps of the miss, where its setup slack allows. An output port gets them behind the
# driver of its net. The ends are padded to eco_hold_margin, which covers the few picoseconds by
# which sign-off's own extraction reads some shift paths shorter.
proc pad_hold {mode round} {
    global hold_pad_small hold_pad_large pads eco_hold_margin
    set padded 0
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 5000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set slack [expr {[get_property $path slack] - $eco_hold_margin}]
        if {[get_property $pin slack_max] < 150} {
            puts [format "eco: %s left, hold %.1f ps, setup too short" [get_full_name $pin] $slack]
            continue
        }
        set cell [expr {$slack > -12 ? $hold_pad_small : $hold_pad_large}]
        set count [expr {min(3, 1 + int(-$slack / 30.0))}]
        for {set stage 0} {$stage < $count} {incr stage} {
            set where [expr {[get_property $pin is_port] ? [list -net [get_nets -of_objects $pin]] : [list -load_pins $pin]}]
            insert_buffer -buffer_cell $cell {*}$where -buffer_name hold_pad_${mode}_$round \
                -net_name hold_pad_net_${mode}_$round
        }
        incr padded $count
    }
    incr pads $padded
    puts "eco: $mode round $round, $padded ends padded"
    return $padded
}

# Pad the mode's misses and route the changes
# Each mode is timed in a session of its own, as in sign-off, and its changes are legalized and
# routed before the next round is timed, up to four rounds.
set pads 0
time_mode $mode routed
for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    set padded [pad_hold $mode $round]
    detailed_placement
    global_route -end_incremental
    if {!$padded} break
    detailed_route -output_drc $build/eco/drc_$mode.rpt -droute_end_iter 64 -verbose 0
    time_mode $mode "round $round"
}
puts "eco: $mode, $pads hold cells"

write_db $build/eco/$mode.odb
