# Scan flop replacement

set stage_input $::env(FLOW_INPUT)
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/scan

# Swap every flop for its scan twin
# The scan flop has two pins more, so the cell can't be swapped in place. A new instance takes
# over the pins, the placement group and then the name of the old one, which the constraints
# and the equivalence check go by. SE joins scan_en at once, and SI stays open until the chains
# are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped "$master -> [$scan_master getName]"
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "flop [$inst getName] has no scan twin"
    }
}
dict for {pair count} $swapped {
    puts "scan swap $pair: $count"
}
global_connect

write_db $build/scan/mcw.odb
write_def $build/scan/mcw.def
report_design_area
