# Macro and supply checks

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
set block [ord::get_db_block]
set faults 0

proc fault {text} {
    global faults
    puts "FAIL: $text"
    incr faults
}

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {[$inst getOrient] ni {R0 MY}} {
        fault "macro $name is turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a a
        lassign $second name_b b
        if {$name_a >= $name_b} continue
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros $name_a and $name_b overlap"
        }
    }
}
puts "checked [llength $macros] macros"

# Check every supply pin
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
puts "checked $supply_pins supply pins"

# Check that each supply net is whole
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "supply net $net: $message"
    }
}

if {$faults} {
    error "$faults faults in macros and supplies"
}
puts "macros and supplies: PASS"
