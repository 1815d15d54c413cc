# Macro placement

# Put a macro on the M4 track grid, where its pins are, and fix it.
proc put_macro {inst x y orientation} {
    set pitch 0.048
    set x [expr {round($x / $pitch) * $pitch}]
    set y [expr {round($y / $pitch) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] [[$inst getMaster] getName] at $x $y $orientation"
}

# Find the macros by master and wrapper
set found [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set wrapper [lindex [split [$inst getName] .] 0]
    dict set found $master $wrapper $inst
}
foreach master $macro_masters {
    if {![dict exists $found $master]} {
        error "no instance of $master in the netlist"
    }
}
set macro_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
proc macro_size {inst} {
    global macro_um
    set master [$inst getMaster]
    list [expr {[$master getWidth] * $macro_um}] [expr {[$master getHeight] * $macro_um}]
}

# Place the cell buffer banks
# Bank b is the pair u_buf<b>_lo and u_buf<b>_hi. The low half is mirrored so that the pins of
# both halves face the bank's channel, which holds its collar, bounding and write-data registers.
set banks [dict get $found fakeram_256x128]
set bank_count [expr {[dict size $banks] / 2}]
lassign [macro_size [lindex [dict values $banks] 0]] bank_width bank_height
set pair_gap 1.08
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {$bank_count * $pair_width + ($bank_count - 1) * $pair_gap}]
set row_left [expr {($core_left + $core_right - $row_width) / 2}]
set row_bottom [expr {$core_bottom + $south_band}]
dict for {wrapper inst} $banks {
    if {![regexp {^u_buf(\d+)_(lo|hi)$} $wrapper -> bank half]} {
        error "cell buffer macro $wrapper is not named u_buf<bank>_lo or _hi"
    }
    set pair_left [expr {$row_left + $bank * ($pair_width + $pair_gap)}]
    if {$half eq "lo"} {
        put_macro $inst $pair_left $row_bottom MY
    } else {
        put_macro $inst [expr {$pair_left + $bank_width + $bank_channel}] $row_bottom R0
    }
}
set bank_top [expr {$row_bottom + $bank_height}]

# Keep each bank's wrapper logic in its channel
set dbu [$block getDbUnitsPerMicron]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set channel_left [expr {$row_left + $bank * ($pair_width + $pair_gap) + $bank_width + $macro_halo}]
    set channel_right [expr {$channel_left + $bank_channel - 2 * $macro_halo}]
    set region [odb::dbRegion_create $block "bank${bank}_channel"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($channel_left * $dbu)}] [expr {round($row_bottom * $dbu)}] \
        [expr {round($channel_right * $dbu)}] [expr {round($bank_top * $dbu)}]
    set group [odb::dbGroup_create $region "bank${bank}_wrappers"]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_buf${bank}_(lo|hi)\\." [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr members
        }
    }
    puts "region bank${bank}_channel: $members cells in x $channel_left to $channel_right"
}

# Place the multicast tables in the north centre
# The two level-1 halves face one channel, since a node is read from both at once. The level-2
# table sits east of them with its pins towards the level-1 macro, so the walker between them
# reaches all three.
set tables [dict get $found fakeram_256x64]
lassign [macro_size [dict get $tables u_l1_lo]] table_width table_height
set tables_width [expr {3 * $table_width + 2 * $table_channel}]
set tables_left [expr {($core_left + $core_right - $tables_width) / 2}]
set tables_bottom [expr {$core_top - $top_band - $table_height}]
put_macro [dict get $tables u_l1_lo] $tables_left $tables_bottom MY
put_macro [dict get $tables u_l1_hi] [expr {$tables_left + $table_width + $table_channel}] $tables_bottom R0
put_macro [dict get $tables u_l2] [expr {$tables_left + 2 * ($table_width + $table_channel)}] $tables_bottom R0

# Place the count macros in the east
# The three count macros stand in a row above the bank row, pins to the west, next to the
# release pins. A channel above the banks is left for the write bus.
set counts [list [dict get $found fakeregfile_64x64 u_cnt1] \
    [dict get $found fakeregfile_128x64 u_cnt2_even] \
    [dict get $found fakeregfile_128x64 u_cnt2_odd]]
set count_channel 10.0
set write_bus_channel 14.0
set count_bottom [expr {$bank_top + $macro_halo + $write_bus_channel}]
set count_right [expr {$core_right - $east_strip}]
foreach inst [lreverse $counts] {
    lassign [macro_size $inst] width height
    set count_right [expr {$count_right - $width}]
    put_macro $inst $count_right $count_bottom R0
    set count_right [expr {$count_right - $count_channel}]
}
