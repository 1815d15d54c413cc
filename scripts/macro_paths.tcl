# Macro path slack and clock lead

set stage_input $::env(MACRO_INPUT)
set spef $::env(MACRO_SPEF)
set corner $::env(MACRO_CORNER)
set mode $::env(MACRO_MODE)
set report $::env(MACRO_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# Read the libraries of the corner
# Sign-off takes the flop views from a copy whose clock gates pass an edge with the enable held
# high, so MACRO_SEQ_LIBERTY can point at that copy to match it.
set seq_folder $platform/lib/NLDM
if {[info exists ::env(MACRO_SEQ_LIBERTY)] && $::env(MACRO_SEQ_LIBERTY) ne ""} {
    set seq_folder $::env(MACRO_SEQ_LIBERTY)
}
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $seq_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, its wires and the mode
# The constraints are read again after the wires, because the port budgets count from the mean
# clock arrival that the extracted wires give.
read_db $stage_input
set_cmd_units -time ps
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/mcw_$mode.sdc
read_spef $spef
set block [ord::get_db_block]
puts "macro-paths: $mode at $corner, [sta::network_leaf_instance_count] cells"

# Find the worst path of a search as slack, start and end
proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq ""} {
        return [list - - -]
    }
    return $worst
}

# Find the worst hold slack at a set of pins with the hold cells' delay taken out
# Each path's slack is lowered by the rise delay of every hold cell on it, which stands for the
# slack that the path had before hold repair, wires aside.
proc bare_hold {pins} {
    set paths {}
    foreach end [find_timing_paths -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1] {
        lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [[$end path] pins]]
    }

    # Read the arrivals only once every path is copied, since reading one drops the search's paths
    set worst ""
    foreach path $paths {
        lassign $path slack start end pins
        set previous ""
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            if {$previous ne "" && [get_property $pin direction] eq "output"
                && ([string match HB* [get_property $cell ref_name]] || [string match hold* [get_full_name $cell]])} {
                set slack [expr {$slack - [get_property $pin arrival_min_rise] + [get_property $previous arrival_min_rise]}]
            }
            set previous $pin
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    if {$worst eq ""} {
        return [list - - -]
    }
    return $worst
}

# Count hold cells in the logic ahead of a set of pins
# The walk passes through every cell that is not a flop, latch, clock gate or macro.
proc hold_cells {iterms} {
    set seen [dict create]
    set found 0
    set nets {}
    foreach iterm $iterms {
        lappend nets [$iterm getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} continue
            if {[regexp {^(SDF|DFF|ASYNC_DFF|D[HL]Lx|ICG)} $master]} continue
            if {[string match HB* $master] || [string match hold* [$inst getName]]} {
                incr found
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $found
}

# Collect each macro's clock, input and output pins
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clocks {}
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend clocks $name
        } elseif {[$iterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        } else {
            lappend outputs $name
        }
    }
    lappend macros [list [$inst getName] [[$inst getMaster] getName] $clocks $inputs $outputs]
}
set macros [lsort -index 0 $macros]
puts "macro-paths: [llength $macros] macros"

# Time the paths at each macro
set rows {}
set limits {}
foreach entry $macros {
    lassign $entry name master clocks inputs outputs
    set input_pins [get_pins [lmap iterm $inputs { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    set read [worst_path -path_delay max -from [get_pins $clocks]]
    set write [worst_path -path_delay max -to $input_pins]
    set hold [worst_path -path_delay min -to $input_pins]
    set read_hold [worst_path -path_delay min -from [get_pins $clocks]]
    if {[catch {bare_hold $input_pins} bare]} {
        puts "macro-paths: no bare hold slack for $name, $bare"
        set bare [list - - -]
    }
    set buffers [hold_cells $inputs]
    lappend rows [list $name $master $clocks [lindex $read 0] [lindex $write 0] [lindex $hold 0] \
        [lindex $bare 0] [lindex $read_hold 0] $buffers]
    lappend limits [list $name read {*}$read] [list $name write {*}$write] [list $name hold {*}$hold] \
        [list $name bare {*}$bare] [list $name rhold {*}$read_hold]
    puts "macro-paths: $name timed"
}

# Time the enable paths of the macro clock gates
# Each macro clock pin has a gate beside it, whose enable is captured at the gate's clock pin,
# one gate delay ahead of the macro pin.
set gates {}
foreach entry $macros {
    lassign $entry name master clocks
    foreach pin $clocks {
        set iterm [$block findITerm $pin]
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver getIoType] eq "OUTPUT"} {
                lappend gates [list [[$driver getInst] getName] $pin]
            }
        }
    }
}
set enable_pins [get_pins [lmap gate $gates { string cat [lindex $gate 0] /ENA }]]
set enable_paths {}
foreach end [find_timing_paths -path_delay max -to $enable_pins -group_path_count 20 \
                 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    lappend enable_paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
set enable_holds {}
foreach gate $gates {
    lassign $gate gate_name pin
    lappend enable_holds [list $gate_name {*}[worst_path -path_delay min -to [get_pins $gate_name/ENA]]]
}

# Measure the clock arrivals without derates
# The arrivals are the tree's own delays at this corner, as in the clock tree check.
unset_timing_derate
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {![regexp {^(SDF|DFF|ASYNC_DFF|D[HL]Lx)} $reference]} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set sorted [lsort -real $register_arrivals]

# Write the table
set out [open $report w]
puts $out [format "%s at %s, parasitics %s" $mode $corner $spef]
puts $out [format "core_clk registers %d, arrival min %.1f mean %.1f max %.1f ps (no derates)" \
    [llength $register_arrivals] [lindex $sorted 0] $register_mean [lindex $sorted end]]
puts $out ""
puts $out "slack in ps, bare hold without the hold cells' delay"
puts $out [format "%-22s %-18s %9s %8s %9s %9s %9s %9s %9s %6s" macro master "clock ps" "lead ps" \
    "read" "write" "hold" "bare hold" "read hold" "hold cells"]
set leads {}
foreach row $rows {
    lassign $row name master clocks read write hold bare read_hold buffers
    set arrival 0.0
    foreach pin $clocks {
        set arrival [expr {$arrival + [get_property [get_pins $pin] arrival_max_rise] / [llength $clocks]}]
    }
    lappend leads [expr {$register_mean - $arrival}]
    set cells [lmap value [list $read $write $hold $bare $read_hold] { expr {$value eq "-" ? "-" : [format %.1f $value]} }]
    puts $out [format "%-22s %-18s %9.1f %8.1f %9s %9s %9s %9s %9s %6d" $name $master $arrival \
        [expr {$register_mean - $arrival}] {*}$cells $buffers]
}
puts $out [format "mean macro lead %.1f ps" [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
puts $out ""
puts $out "macro clock gates, arrivals without derates"
puts $out [format "%-32s %-24s %9s %9s %8s %8s %8s" gate "macro pin" "gate ps" "pin ps" "delay" "lead ps" "slew ps"]
foreach gate $gates {
    lassign $gate gate_name pin
    set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
    set pin_arrival [get_property [get_pins $pin] arrival_max_rise]
    puts $out [format "%-32s %-24s %9.1f %9.1f %8.1f %8.1f %8.1f" $gate_name $pin $gate_arrival $pin_arrival \
        [expr {$pin_arrival - $gate_arrival}] [expr {$register_mean - $pin_arrival}] \
        [get_property [get_pins $pin] slew_max]]
}
puts $out ""
puts $out "worst enable paths of the macro clock gates, setup slack in ps"
foreach path $enable_paths {
    lassign $path slack start end
    puts $out [format "enable %10.1f  %s -> %s" $slack $start $end]
}
puts $out ""
puts $out "hold at each macro clock gate's enable, slack in ps"
foreach hold $enable_holds {
    lassign $hold gate_name slack start end
    puts $out [format "ehold %10s  %s -> %s" [expr {$slack eq "-" ? "-" : [format %.1f $slack]}] $start $end]
}
puts $out ""
puts $out "worst paths, slack in ps (read and rhold from the macro clock, write, hold and bare to its inputs)"
foreach limit $limits {
    lassign $limit name kind slack start end
    puts $out [format "%-22s %-5s %10s  %s -> %s" $name $kind \
        [expr {$slack eq "-" ? "-" : [format %.1f $slack]}] $start $end]
}
close $out
puts "macro-paths: $mode at $corner written to $report"
