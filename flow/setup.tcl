# Design setup

source flow/settings.tcl
# Procedures of the layout tool in use (FLOW_HOOKS, set by the tool's make include). Scripts run
# in OpenROAD itself (extraction, pictures) call none of them.
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# Read the timing libraries
# Layout times the slow corner. Reports add the fast one for hold.
if {![info exists corners]} {
    set corners {SS}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set liberty_files($corner) {}
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend liberty_files($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend liberty_files($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        lappend liberty_files($corner) $platform/lib/NLDM/$macro.lib
    }
    foreach file $liberty_files($corner) {
        read_liberty {*}$corner_option $file
    }
}

# Read the design
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $stage_input
    link_design mcw
}

# Read the constraints
if {![info exists sdc_file]} {
    set sdc_file constraints/mcw_flow.sdc
}
read_sdc $sdc_file

# Set the wire parasitics
# The platform gives M8 and M9 no resistance, which stops a drop analysis of the grid.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Time output hold as sign-off does
# The layout's timer reads an output's hold against the late clock arrival at its reference pin,
# less the pessimism of the shared clock path, where sign-off reads the early arrival. At the fast
# corner that costs 24 to 28 ps on each core_clk output. Each output's -min budget is raised by the
# difference on its own worst path at that corner, so that repair pads what sign-off reads. Call it
# after each read_sdc, once the parasitics are estimated.
proc align_output_hold {corner} {
    set scene_option [expr {[llength [sta::scenes]] > 1 ? [list -scenes $corner] : {}}]
    set paths [find_timing_paths -path_delay min -to [all_outputs] {*}$scene_option -group_path_count 1000 \
        -endpoint_path_count 1]

    # Measure every offset before any budget changes, since each change times the design again
    set budgets {}
    foreach path $paths {
        set reference [get_property [$path target_clk_path] pin]
        if {[get_property $reference is_port]} continue
        set late [sta::time_sta_ui [expr {[$path target_clk_arrival] + [$path check_crpr]}]]
        lappend budgets [list [get_property $path endpoint] [get_property $path endpoint_clock] $reference \
            [expr {$late - [get_property $reference arrival_min_rise]}]]
    }
    set total 0.0
    foreach budget $budgets {
        lassign $budget port clock reference offset
        set_output_delay -min $offset -clock $clock -reference_pin $reference $port
        set total [expr {$total + $offset}]
    }
    if {[llength $budgets]} {
        puts [format "align_output_hold: %d outputs at %s, hold budgets raised by %.1f ps on average" \
            [llength $budgets] $corner [expr {$total / [llength $budgets]}]]
    }
}

# Write the hold slack of every output port at a corner, worst first
proc write_output_hold {corner file} {
    set scene_option [expr {[llength [sta::scenes]] > 1 ? [list -scenes $corner] : {}}]
    set paths [find_timing_paths -path_delay min -to [all_outputs] {*}$scene_option -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
    set handle [open $file w]
    puts $handle "port\thold_ps\tlaunch"
    foreach path $paths {
        puts $handle [format "%s\t%.1f\t%s" [get_full_name [get_property $path endpoint]] \
            [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]]]
    }
    close $handle
}

# Bar cells from repair
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* *x1p*_ASAP7* *xp*_ASAP7*}

# Legalize, with a second pass for cells that find no site
# The legalizer can leave a few wide flops without a site in well-filled rows although free
# stretches lie within a micron or two. Each such cell is put on the nearest free stretch of a
# row, and the legalizer runs again over the whole design.
proc legalize {report} {
    set block [ord::get_db_block]
    if {![catch {detailed_placement -report_file_name $report}]} {
        return
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names {}
    foreach {- name} [regexp -all -inline {"type": "inst", "name": "([^"]+)"} $text] {
        lappend names [string map {\\ {}} $name]
    }
    if {![llength $names]} {
        error "the legalizer failed and named no cell"
    }

    # Collect the row pieces and the stretches that cells hold
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set pieces [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict lappend pieces $y [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
    }
    set held [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Move each cell to the nearest free stretch within 20 um
    foreach name $names {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] cell_x cell_y
        set best ""
        set best_distance ""
        dict for {y row_pieces} $pieces {
            if {abs($y - $cell_y) > 20000} continue
            set taken [expr {[dict exists $held $y] ? [lsort -integer -index 0 [dict get $held $y]] : {}}]
            foreach piece $row_pieces {
                lassign $piece left right
                set free_from $left
                foreach stretch [concat $taken [list [list $right $right]]] {
                    lassign $stretch start end
                    if {$end <= $left || $start > $right} continue
                    if {$start - $free_from >= $width + 2 * $site_width} {
                        set x [expr {max($free_from + $site_width, min($cell_x, $start - $width - $site_width))}]
                        set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
                        set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best_distance $distance
                            set best [list $x $y]
                        }
                    }
                    set free_from [expr {max($free_from, $end)}]
                }
            }
        }
        if {$best eq ""} {
            error "no free row stretch within 20 um of $name"
        }
        $inst setLocation {*}$best
        dict lappend held [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $width}]]
        puts [format "legalize: %s put by hand, %.2f um from its place" $name [expr {$best_distance / 1000.0}]]
    }
    detailed_placement
}

# Find the clock gate that drives a macro clock pin
proc macro_clock_gate {iterm} {
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not a clock gate"
        }
        return $gate
    }
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}
