# Timing report of a mode

set stage_input $::env(FLOW_INPUT)
set mode $::env(FLOW_MODE)
set sdc_file constraints/mcw_$mode.sdc
set corners {SS FF}
source flow/setup.tcl
set report_dir [file dirname $stage_input]/report
file mkdir $report_dir
estimate_parasitics -placement

# Count the constraint gaps
check_setup -verbose > $report_dir/$mode.check_setup.txt
set gaps [open $report_dir/$mode.check_setup.txt]
set unconstrained 0
foreach line [split [read $gaps] \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
        set unconstrained $count
    }
}
close $gaps

# Sum up the slack at each corner
set summary [open $report_dir/$mode.summary.txt w]
puts $summary "mode $mode"
foreach corner $corners {
    puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $summary "unconstrained endpoints $unconstrained"

# List the worst paths with their depth
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 20 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
        set inst [get_full_name [get_property $point pin]]
        regsub {/[^/]+$} $inst {} inst
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    puts $summary [format "path %.1f %s -> %s levels %d" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {[llength $cells] - 2}]]
}
close $summary
report_checks -path_delay max -corner SS -group_path_count 10 -fields {fanout capacitance slew} > $report_dir/$mode.setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 > $report_dir/$mode.hold.txt

# Show the summary
set summary [open $report_dir/$mode.summary.txt]
puts [read $summary]
close $summary
