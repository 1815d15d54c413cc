# Hold repair on the routed layout

set stage_input $::env(FLOW_INPUT)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set sdc_file constraints/mcw_$mode.sdc
source flow/setup.tcl
file mkdir $build/eco

# Extract the wires and read a mode's constraints on them
# The layout tool's own extraction reads hold on short paths up to 20 ps longer than sign-off's,
# so the routed layout is extracted by OpenROAD from its DEF, as sign-off extracts it, and the
# parasitics are read back. The constraints follow the extraction, since the port budgets count
# from the mean clock arrival that the extracted wires give.
proc time_mode {mode label} {
    global build corner
    write_def $build/eco/extract.def
    exec env FLOW_INPUT=$build/eco/extract.def FLOW_OUTPUT=$build/eco/extract.spef \
        openroad -no_splash -exit -threads 8 flow/extract.tcl > $build/eco/extract.log 2>@1
    read_spef $build/eco/extract.spef
    read_sdc constraints/mcw_$mode.sdc
    align_output_hold $corner
    puts [format "eco: %s %s %s, setup %.1f ps, hold %.1f ps" $mode $corner $label \
        [worst_slack -max] [worst_slack -min]]
}

# Pad the ends that miss hold with delay cells
# The layout tool's own hold repair reads some port inputs against other references than
# sign-off, so each end that misses in sign-off's reading gets cells in front of its pin, one
# for about every 30 ps of the miss, where its setup slack allows. An output port gets them behind the
# driver of its net, or ahead of its port buffer, which stays the last cell by the pin. The ends
# are padded to eco_hold_margin, and paths between clocks (timed in shift alone) to
# eco_crossing_margin, to keep a little in hand against sign-off's own reading.
proc pad_hold {mode round} {
    global hold_pad_small hold_pad_large pads eco_hold_margin eco_crossing_margin
    set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 5000 \
        -endpoint_path_count 1]
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from eq $to} continue
            lappend paths {*}[find_timing_paths -path_delay min -from $from -to $to \
                -slack_max $eco_crossing_margin -group_path_count 500 -endpoint_path_count 1]
        }
    }
    set padded 0
    set done {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {$name in $done} continue
        lappend done $name
        set crossing [expr {[get_property $path startpoint_clock] ne [get_property $path endpoint_clock]}]
        set margin [expr {$crossing ? $eco_crossing_margin : $eco_hold_margin}]
        set slack [expr {[get_property $path slack] - $margin}]
        if {[get_property $pin slack_max] < 150} {
            puts [format "eco: %s left, hold %.1f ps, setup too short" $name [get_property $path slack]]
            continue
        }
        set cell [expr {$slack > -12 ? $hold_pad_small : $hold_pad_large}]
        set count [expr {min(3, 1 + int(-$slack / 30.0))}]
        for {set stage 0} {$stage < $count} {incr stage} {
            set where [list -load_pins $pin]
            if {[get_property $pin is_port]} {
                set where [list -net [get_nets -of_objects $pin]]
                set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
                    -filter "direction == output"]]
                # Keep the pad off a port buffer's net, which is dont_touch
                if {[llength $driver] && [string match port_buffer_* [get_full_name $driver]]} {
                    set where [list -load_pins [get_pins [get_full_name $driver]/A]]
                }
            }
            insert_buffer -buffer_cell $cell {*}$where -buffer_name hold_pad_${mode}_$round \
                -net_name hold_pad_net_${mode}_$round
        }
        incr padded $count
    }
    incr pads $padded
    puts "eco: $mode round $round, $padded cells added"
    return $padded
}

# Pad the misses of this mode and corner, and route the changes
# Each mode and corner is timed in a session of its own, as sign-off times them. The changes
# are legalized and routed before the next round is timed, up to two rounds.
set pads 0
time_mode $mode routed
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    set padded [pad_hold $mode $round]
    legalize $build/eco/unplaced_${mode}_$corner.json
    global_route -end_incremental
    if {!$padded} break
    detailed_route -output_drc $build/eco/drc_$mode.rpt -droute_end_iter 64 -verbose 0
    time_mode $mode "round $round"
}
puts "eco: $mode $corner, $pads hold cells"

write_db $build/eco/${mode}_$corner.odb
