# Worst slack of each port

# Write a line for each signal port: name, direction, worst setup and hold slack, "-" where untimed
proc write_port_slacks {channel} {
    set lines {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set ends [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
        set slack [dict create max - min -]
        foreach end [find_timing_paths {*}$ends -path_delay min_max] {
            dict set slack [$end min_max] [format %.2f [get_property $end slack]]
        }
        lappend lines [format "port %s %s %s %s" [get_full_name $port] $direction [dict get $slack max] [dict get $slack min]]
    }
    puts $channel [join [lsort -dictionary $lines] \n]
}
