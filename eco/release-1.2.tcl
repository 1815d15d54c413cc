# Release 1.2 metal change

set stage_input $::env(FLOW_INPUT)
set corners {SS FF}
set ::clock_tree_built 1
set sdc_file constraints/mcw_func.sdc
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set output $build/metal_eco
file mkdir $output

# Open the base's global routes for an incremental change
global_route -start_incremental

# Record every cell and its place, so that the change can be shown to keep them
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find a pin of an instance
proc pin {name pin_name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name on $name"
    }
    return $iterm
}

# Net on a pin, which must be driven by the named instance
proc net_of {name pin_name {driver ""}} {
    set net [[pin $name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin_name is not connected"
    }
    if {$driver ne ""} {
        set found ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set found [string map {\\ {}} [[$iterm getInst] getName]]
            }
        }
        if {$found ne $driver} {
            error "[$net getName] on $name/$pin_name is driven by '$found', not $driver"
        }
    }
    return $net
}

# Output net of a register, checked by the register's name
proc register_output {name} {
    return [net_of $name QN $name]
}

# Find the core reset, low in reset, nearest a cell
# The synchronized core reset fans out from the QN of its second stage through buffers and
# inverters. The net of that tree with an odd count of inversions from QN whose driver stands
# nearest the cell serves, so that the new loads hang on a short branch.
proc reset_n_near {name} {
    global block
    lassign [[$block findInst $name] getLocation] x y
    set start [register_output {u_reset.u_core_sync.stage2$_DFF_P_}]
    set queue [list $start 0]
    set best ""
    set best_distance ""
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set level [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
            lappend queue $output $level
            if {!$level} continue
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best $output
            }
        }
    }
    if {$best eq ""} {
        error "no inverted core reset net found"
    }
    puts [format "metal-eco: core reset, low in reset, from %s, %.1f um from %s" [$best getName] \
        [expr {$best_distance / 1000.0}] $name]
    return $best
}

# Take a spare into use
# Each input leaves its tie and joins the given net, and the output drives a new net. Inputs left
# out of the list stay on the tie. The spare's use is listed in the report.
set changed_nets {}
set used_spares {}
proc use_spare {spare function connections output_pin} {
    global block changed_nets used_spares
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        error "no spare $spare"
    }
    $inst setDoNotTouch 0
    dict for {pin_name net} $connections {
        set iterm [$inst findITerm $pin_name]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || [$tie getName] ne "${spare}_low"} {
            error "$spare/$pin_name is not on its tie"
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        lappend changed_nets $tie $net
    }
    set result ""
    if {$output_pin ne ""} {
        set result [odb::dbNet_create $block "eco_$spare"]
        [$inst findITerm $output_pin] connect $result
        lappend changed_nets $result
    }
    lappend used_spares [list $spare [[$inst getMaster] getName] $function]
    return $result
}

# Move a load pin to another net
proc move_load {name pin_name net} {
    global changed_nets
    set iterm [pin $name $pin_name]
    set old [$iterm getNet]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets $old $net
}

# Find the base signals
# The logic below is the synthesized 1.2 RTL's (build/eco/synth) next-state logic of
# release_error and response_blank and its change to the response status and data, mapped by
# hand onto spares. Each base signal is taken at the output of the register or gate that makes
# it in the 1.1 netlist, and the name of its driver is checked, so that a base that differs
# stops the change here.
set address_register [net_of u_ring._2393_ Y u_ring._2393_]
set address_0 [net_of u_ring._2416_ Y u_ring._2416_]
set address_1 [net_of u_ring._2415_ Y u_ring._2415_]
set address_2_n [register_output {u_ring.captured_address[2]$_SDFFE_PP0P_}]
set execute [net_of u_ring._2396_ Y u_ring._2396_]
set write [net_of u_ring._2842_ Y u_ring._2842_]
set write_n [register_output {u_ring.captured_write$_SDFFE_PP0P_}]
set data_5_n [register_output {u_ring.captured_data[5]$_SDFFE_PP0P_}]
set pulse_n [register_output {u_ring.pulse_release_error$_SDFF_PP0_}]
set reset_n [reset_n_near spare_63_oa21x2_0]
set status_0_next [[pin {u_ring.response_status[0]$_SDFFE_PP0P_} D] getNet]
set data_5_next [[pin {u_ring.response_data[5]$_SDFFE_PP0P_} D] getNet]
set held_write [[pin u_ring._2464_ A2] getNet]

# Decode an executing request to STATUS
# x3 is an executing request to a register at an odd address with bit 1 set, and status_request
# adds address bit 2 clear.
set x1 [use_spare spare_63_nand2x1_0 "NAND2: register address and address bit 0" [dict create A $address_register B $address_0] Y]
set x2 [use_spare spare_63_nand2x1_1 "NAND2: address bit 1 and execute" [dict create A $address_1 B $execute] Y]
set x3 [use_spare spare_63_nor2x1_0 "NOR2: register address, bits 1 and 0, execute" [dict create A $x1 B $x2] Y]
set status_request [use_spare spare_63_ao21x1_0 "AND2: address 0x0003 in execution" [dict create A1 $x3 A2 $address_2_n] Y]
set status_write_n [use_spare spare_09_nand2x1_0 "NAND2: STATUS write in execution, inverted" [dict create A $status_request B $write] Y]
set status_write [use_spare spare_63_invx1_0 "INV: STATUS write in execution" [dict create A $status_write_n] Y]

# Answer a STATUS write with status 0
set status_0 [use_spare spare_63_ao22x1_0 "AND2: response status bit 0 cleared for a STATUS write" [dict create A1 $status_0_next A2 $status_write_n] Y]
move_load {u_ring.response_status[0]$_SDFFE_PP0P_} D $status_0

# Hold the release error flag
set error_flop spare_63_sdfhx1_0
set error_n [[pin $error_flop QN] getNet]
set clear [use_spare spare_63_nor2x1_1 "NOR2: clearing write, STATUS write with bit 5 set" [dict create A $status_write_n B $data_5_n] Y]
set kept [use_spare spare_09_nor2x1_0 "NOR2: flag set and not cleared" [dict create A $error_n B $clear] Y]
set pulse [use_spare spare_63_invx1_1 "INV: release error pulse" [dict create A $pulse_n] Y]
set error_next [use_spare spare_63_oa21x2_0 "OA21: flag next state, set wins, core reset clears" [dict create A1 $pulse A2 $kept B $reset_n] Y]
use_spare $error_flop "scan flop: STATUS.release_error" [dict create D $error_next] ""

# Read the flag as STATUS bit 5
set error [use_spare spare_09_invx1_0 "INV: release error flag" [dict create A $error_n] Y]
set status_read_n [use_spare spare_09_nand2x1_1 "NAND2: STATUS read in execution, inverted" [dict create A $status_request B $write_n] Y]
set error_live_n [use_spare spare_35_nand2x1_0 "NAND2: flag out of core reset, inverted" [dict create A $error B $reset_n] Y]
set read_term [use_spare spare_35_nor2x1_0 "NOR2: STATUS read of a set flag" [dict create A $status_read_n B $error_live_n] Y]
set data_5 [use_spare spare_35_ao21x1_0 "OR2: response data bit 5 with the flag" [dict create A1 $read_term A2 $read_term B $data_5_next] Y]
move_load {u_ring.response_data[5]$_SDFFE_PP0P_} D $data_5

# Blank the response data of a STATUS write
set blank_flop spare_63_sdfhx1_1
set blank_n [[pin $blank_flop QN] getNet]
set blank_held [use_spare spare_09_nor2x1_1 "NOR2: flag held outside execution" [dict create A $execute B $blank_n] Y]
set blank_next [use_spare spare_09_oa21x2_0 "OA21: flag next state, core reset clears" [dict create A1 $status_write A2 $blank_held B $reset_n] Y]
use_spare $blank_flop "scan flop: response blank flag" [dict create D $blank_next] ""
set write_kept [use_spare spare_24_ao22x1_0 "AND2: write data kept unless blanked" [dict create A1 $held_write A2 $blank_n] Y]
move_load u_ring._2464_ A2 $write_kept

# Set the revision field to 1.2
# ID[1:0] goes from 01 to 10 and IDCODE[28] from 0 to 1, by moving each bit's loads to the other
# tie cell of its pair.
proc move_tie {prefix from to} {
    set source [net_of $prefix.$from [expr {$from eq "u_high" ? "H" : "L"}] $prefix.$from]
    set target [net_of $prefix.$to [expr {$to eq "u_high" ? "H" : "L"}] $prefix.$to]
    foreach iterm [$source getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            move_load [[$iterm getInst] getName] [[$iterm getMTerm] getName] $target
        }
    }
}
move_tie {u_ring.u_revision.g_bit[0]} u_high u_low
move_tie {u_ring.u_revision.g_bit[1]} u_low u_high
move_tie {u_tap.u_version.g_bit[0]} u_low u_high

# Check that no cell was added, removed, moved or resized
set cells_after [dict create]
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
    error "the change altered the cells of the base"
}

# Route the changed nets
# Each net whose pins changed loses its wires. The router may also move the wires of neighbours,
# on M1 to M7 only, since the supply layers above are special wires.
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $output/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $output/antenna.rpt
detailed_route -check_only -output_drc $output/drc_check.rpt

# Save the revision
write_db $output/mcw.odb
write_def $output/mcw.def
write_verilog -remove_cells $physical_cells $output/mcw.v

# List the spares in use
set report [open $output/spares_used.tsv w]
puts $report "spare\tmaster\tfunction"
foreach entry $used_spares {
    puts $report [join $entry "\t"]
}
close $report
puts "metal-eco: [llength $used_spares] spares used, [llength $changed_nets] nets rewired"

# Extract the wires as sign-off does and time the changed paths
exec env FLOW_INPUT=$output/mcw.def FLOW_OUTPUT=$output/mcw.spef \
    openroad -no_splash -exit -threads 8 flow/extract.tcl > $output/extract.log 2>@1
read_spef $output/mcw.spef
read_sdc $sdc_file
set paths $output/changed_paths.txt
file delete $paths
foreach corner {SS FF} {
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -through [get_nets eco_*] -group_path_count 20 \
            -format end >> $paths
    }
}
puts [format "metal-eco: func mode, setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [worst_slack -max -corner SS] [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
