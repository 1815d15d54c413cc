# Clock tree skew and insertion delay

set stage_input $::env(FLOW_INPUT)
set spef $::env(CLOCK_SPEF)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set corners [list $corner]
set ::clock_tree_built 1
set sdc_file constraints/mcw_func.sdc
source flow/setup.tcl
set block [ord::get_db_block]

# Edit the database first when a bad case asks for it
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    puts "clock-trees: editing the design with $::env(CLOCK_EDIT)"
    source $::env(CLOCK_EDIT)
}

# Read the extracted wires
# The constraints are read again after them, because the port budgets count from the mean clock
# arrival that the extracted wires give. The derates are dropped so that the arrivals are the
# tree's own delays at this corner.
if {![file exists $spef]} {
    puts "clock-trees: FAIL, no parasitics $spef"
    exit 1
}
read_spef $spef
read_sdc $sdc_file
unset_timing_derate

# Walk a tree from its port to the clock pins it ends on
# Buffers, inverters and clock gates are passed through, and every other load is a sink.
proc walk_tree {port} {
    set sinks {}
    set others {}
    set drivers {}
    set nets [list [[$::block findBTerm $port] getNet]]
    set seen {}
    set stages 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB\d|INV|CKINV|CKBUF)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
                lappend drivers [$inst findITerm Y]
                incr stages
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
                lappend drivers [$inst findITerm GCLK]
                incr stages
            } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|D[HL]Lx|fake)} $master]} {
                lappend sinks $iterm
            } else {
                lappend others "[$inst getName]/$pin"
            }
        }
    }
    return [list $sinks $others $stages [dict size $seen] $drivers]
}

# Find the least, mean and largest of a list of arrivals
proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

# Measure each clock
# Registers are the flops and lockup latches. The macros and the tdo register are clocked early
# on purpose, so their lead on the registers' mean is given apart and kept out of the skew.
set tdo_pins [get_full_name [all_registers -fall_clock tck -edge_triggered -clock_pins]]
set out [open $report w]
puts $out "corner $corner, parasitics $spef, derates removed"
puts $out [format "%-9s %9s %6s %7s %9s %9s %9s %8s %13s %11s %6s" clock registers macros gates \
    "min ps" "mean ps" "max ps" "skew ps" "macro lead ps" "tdo lead ps" nets]
set failures 0
set tree_drivers {}
foreach clock {core_clk ring_clk tck} {
    lassign [walk_tree $clock] sinks others stages nets drivers
    lappend tree_drivers {*}$drivers
    set registers {}
    set macros {}
    set tdo {}
    set port_loads 0
    set port_net [[$block findBTerm $clock] getNet]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "clock-trees: $clock reaches $name without a timed arrival"
            incr failures
            continue
        }
        if {[$iterm getNet] eq $port_net} {
            incr port_loads
        }
        if {[[$inst getMaster] isBlock]} {
            lappend macros $arrival
        } elseif {$name in $tdo_pins} {
            lappend tdo $arrival
        } else {
            lappend registers $arrival
        }
    }
    if {![llength $registers]} {
        puts "clock-trees: FAIL, $clock reaches no register"
        incr failures
        continue
    }
    if {$port_loads} {
        puts "clock-trees: $clock has $port_loads clock pins on its port net, off the tree"
        incr failures
    }
    if {[llength $others]} {
        puts "clock-trees: $clock also drives [llength $others] other pins, such as [lindex $others 0]"
    }
    lassign [spread $registers] low mean high
    set macro_lead [expr {[llength $macros] ? [format %.1f [expr {$mean - [lindex [spread $macros] 1]}]] : "-"}]
    set tdo_lead [expr {[llength $tdo] ? [format %.1f [expr {$mean - [lindex $tdo 0]}]] : "-"}]
    puts $out [format "%-9s %9d %6d %7d %9.1f %9.1f %9.1f %8.1f %13s %11s %6d" $clock [llength $registers] \
        [llength $macros] $stages $low $mean $high [expr {$high - $low}] $macro_lead $tdo_lead $nets]

    # Hold the core clock's register skew to its limit
    if {$clock eq "core_clk" && [info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
        set skew [expr {$high - $low}]
        set verdict [expr {$skew <= $::env(CLOCK_SKEW_LIMIT) ? "within" : "over"}]
        puts [format "clock-trees: core_clk register skew %.1f ps at %s, %s the limit of %s ps" $skew $corner \
            $verdict $::env(CLOCK_SKEW_LIMIT)]
        if {$verdict eq "over"} {
            incr failures
        }
    }
}
close $out

# Check that the tree nets carry extracted parasitics
report_parasitic_annotation -report_unannotated > $report.annotation
set unannotated {}
set file [open $report.annotation]
set listed [dict create]
while {[gets $file line] >= 0} {
    dict set listed [string trim $line] 1
}
close $file
set idle {}
foreach iterm $tree_drivers {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend idle $name
    } elseif {[dict exists $listed $name]} {
        lappend unannotated $name
    }
}
if {[llength $idle]} {
    puts "clock-trees: [llength $idle] tree cells drive nothing: [join $idle {, }]"
    incr failures
}
if {[llength $unannotated]} {
    puts "clock-trees: [llength $unannotated] tree drivers have no extracted parasitics, such as [lindex $unannotated 0]"
    incr failures
}

# Compare the skew between registers joined by a path
report_clock_skew -setup -digits 1 >> $report.paths
report_clock_skew -hold -digits 1 >> $report.paths
puts "clock-trees: $corner done, $failures faults"
exit [expr {$failures ? 1 : 0}]
