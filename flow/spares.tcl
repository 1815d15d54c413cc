# Spare cells

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/spares

# Collect the row pieces by height
# Rows are cut around the macros and their halos, so a site on a row is free of them.
set row_height 0
set site_width 0
set row_pieces [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set right [expr {$x + [$row getSiteCount] * $site_width}]
    dict lappend row_pieces $y [list $x $right [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_pieces]]

# Find the row piece that holds an interval
proc row_piece {y left right} {
    global row_pieces
    if {![dict exists $row_pieces $y]} {
        return ""
    }
    foreach piece [dict get $row_pieces $y] {
        lassign $piece x0 x1
        if {$left >= $x0 && $right <= $x1} {
            return $piece
        }
    }
    return ""
}

# List the cells of one cluster
# Each spare but a free tie cell gets a low tie cell of its own beside it.
set cluster_cells {}
set cluster_width 0
foreach {master count} $spare_cluster {
    set spare_master [$db findMaster $master]
    if {$spare_master eq "NULL"} {
        error "no spare master $master"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells [list $master $index]
        incr cluster_width [$spare_master getWidth]
        if {![string match TIE* $master]} {
            incr cluster_width [[$db findMaster $spare_tie] getWidth]
        }
    }
}
set block_width [expr {($cluster_width + $spare_rows - 1) / $spare_rows + 60 * $site_width}]
set block_height [expr {$spare_rows * $row_height}]
puts "spares: [llength $cluster_cells] spares a cluster, [format %.2f [expr {double($cluster_width) / $dbu}]] um of row"

# Find the free places for a cluster
# A place is a site whose block of spare_rows rows lies on rows, away from macros and their
# halos, sampled every four rows and every 2.16 um.
set step_x [expr {40 * $site_width}]
set candidates {}
for {set index 0} {$index + $spare_rows <= [llength $row_ys]} {incr index 4} {
    set y [lindex $row_ys $index]
    foreach piece [dict get $row_pieces $y] {
        lassign $piece x0 x1
        for {set x [expr {$x0 + 2 * $site_width}]} {$x + $block_width <= $x1} {incr x $step_x} {
            set fits 1
            for {set row 1} {$row < $spare_rows} {incr row} {
                if {[row_piece [lindex $row_ys [expr {$index + $row}]] $x [expr {$x + $block_width}]] eq ""} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                lappend candidates [list $x $index]
            }
        }
    }
}
puts "spares: [llength $candidates] free places"

# Choose the cluster places
# The first cluster stands nearest the core's centre, and each next one at the free place
# farthest from every cluster so far, which spreads them over every region of the core.
set half_width [expr {$block_width / 2}]
set half_height [expr {$block_height / 2}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set distances {}
set best -1
set best_distance -1
foreach candidate $candidates {
    lassign $candidate x index
    set y [lindex $row_ys $index]
    set distance [expr {abs($x + $half_width - $centre_x) + abs($y + $half_height - $centre_y)}]
    if {$best < 0 || $distance < $best_distance} {
        set best [llength $distances]
        set best_distance $distance
    }
    lappend distances 1000000000
}
set places {}
while {[llength $places] < $spare_clusters} {
    lassign [lindex $candidates $best] place_x place_index
    set place_y [lindex $row_ys $place_index]
    lappend places [list $place_x $place_index]
    set place_x [expr {$place_x + $half_width}]
    set place_y [expr {$place_y + $half_height}]
    set best -1
    set best_distance -1
    set position 0
    foreach candidate $candidates old $distances {
        lassign $candidate x index
        set y [lindex $row_ys $index]
        set distance [expr {abs($x + $half_width - $place_x) + abs($y + $half_height - $place_y)}]
        if {$distance < $old} {
            lset distances $position $distance
            set old $distance
        }
        if {$old > $best_distance} {
            set best $position
            set best_distance $old
        }
        incr position
    }
}

# Mark the sites that fixed cells hold
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc site_free {y left right} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach interval [dict get $taken $y] {
        lassign $interval x0 x1
        if {$left < $x1 && $right > $x0} {
            return 0
        }
    }
    return 1
}

# Find the M3 supply straps
# A V2 via joins each strap to the M2 rails, and its M2 enclosure reaches into the cells of both
# rows. A cell with M2 shapes of its own may not stand where they would meet it.
set strap_margin [expr {round(0.1 * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} continue
            lappend straps [list [expr {[$box xMin] - $strap_margin}] [expr {[$box xMax] + $strap_margin}]]
        }
    }
}
if {![llength $straps]} {
    error "no M3 supply straps found"
}

# Collect the M2 spans of a master, relative to its origin
proc m2_spans {master} {
    global m2_cache
    set name [$master getName]
    if {[info exists m2_cache($name)]} {
        return $m2_cache($name)
    }
    set spans {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set m2_cache($name) $spans
    return $spans
}

# Tell whether a master at x would meet a strap's via
proc meets_strap {master x} {
    global straps
    foreach span [m2_spans $master] {
        lassign $span left right
        foreach strap $straps {
            lassign $strap strap_left strap_right
            if {$x + $left < $strap_right && $x + $right > $strap_left} {
                return 1
            }
        }
    }
    return 0
}

# Put one cell at the next free sites of a cluster's rows
# A cell that does not fit before the end of the block moves to the start of the next row.
proc put_cell {inst} {
    global cursor_x cursor_row row_start block_width spare_rows start_index row_ys site_width taken
    set width [[$inst getMaster] getWidth]
    while {1} {
        if {$cursor_x + $width > $row_start + $block_width} {
            incr cursor_row
            set cursor_x $row_start
            if {$cursor_row >= $start_index + $spare_rows} {
                error "no room for [$inst getName] in its cluster"
            }
        }
        set y [lindex $row_ys $cursor_row]
        set piece [row_piece $y $cursor_x [expr {$cursor_x + $width}]]
        if {$piece ne "" && [site_free $y $cursor_x [expr {$cursor_x + $width}]] \
                && ![meets_strap [$inst getMaster] $cursor_x]} break
        incr cursor_x $site_width
    }
    lassign $piece - - orient
    $inst setOrient $orient
    $inst setLocation $cursor_x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $cursor_x [expr {$cursor_x + $width}]]
    incr cursor_x $width
}

# Build the clusters
# Every spare input is tied low through its own connection to the spare's tie cell, so that a
# cut in the metal frees it. Outputs stay open. Scan flops take the ungated core clock and
# scan_en, and the stitch puts them in the chains. Flops are left free for the tree builder,
# which can't hang a dont_touch cell on a tree.
set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_tie]
set report [open $build/spares/spares.tsv w]
puts $report "cluster\tinstance\tmaster\tx_um\ty_um"
set counts [dict create]
set cluster 0
foreach place $places {
    lassign $place start_x start_index
    set cluster_name [format "spare_%02d" $cluster]
    set row_width [expr {$block_width - 45 * $site_width}]
    set cursor_row $start_index
    set cursor_x $start_x
    set row_start $start_x
    foreach entry $cluster_cells {
        lassign $entry master index
        set kind [string tolower [lindex [split $master _] 0]]
        set name "${cluster_name}_${kind}_$index"
        set needs_tie [expr {![string match TIE* $master]}]
        set needed [expr {[[$db findMaster $master] getWidth] + ($needs_tie ? [$tie_master getWidth] : 0)}]
        if {$cursor_x + $needed > $row_start + $row_width && $cursor_row < $start_index + $spare_rows - 1} {
            incr cursor_row
            set cursor_x $start_x
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$needs_tie} {
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set low [odb::dbNet_create $block "${name}_low"]
            [$tie findITerm L] connect $low
            put_cell $tie
            $tie setDoNotTouch 1
        }
        put_cell $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master]} {
                switch $pin {
                    CLK {$iterm connect $core_clock}
                    SE {$iterm connect $scan_enable}
                    D {$iterm connect $low}
                }
            } else {
                $iterm connect $low
            }
        }
        if {$needs_tie} {
            $low setDoNotTouch 1
        }
        if {![string match SDF* $master]} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getLocation] x y
        puts $report "$cluster_name\t$name\t$master\t[format %.3f [expr {double($x) / $dbu}]]\t[format %.3f [expr {double($y) / $dbu}]]"
        dict incr counts $master
    }
    incr cluster
}

close $report
dict for {master count} $counts {
    puts "spares: $master $count"
}

# Measure the farthest logic cell from its nearest cluster
set centres {}
foreach place $places {
    lassign $place x index
    lappend centres [expr {$x + $half_width}] [expr {[lindex $row_ys $index] + $half_height}]
}
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach {cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
puts "spares: [llength $places] clusters, farthest logic cell $farthest_name at [format %.1f [expr {double($farthest) / $dbu}]] um from its cluster"
global_connect

write_db $build/spares/mcw.odb
write_def $build/spares/mcw.def
report_design_area
