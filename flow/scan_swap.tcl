# Scan flops

source flow/libraries.tcl
read_db build/flow/3_pdn.odb
source flow/timing_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop by its scan twin of the same drive
# The kit has one for each flop (dfrtp_1 by sdfrtp_1, edfxtp_1 by sedfxtp_1 and so on).
# SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1} scan_name]} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        continue
    }
    set name [$inst getName]
    $inst rename ${name}.plain
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    if {[$inst isPlaced]} {
        $scan setOrient [$inst getOrient]
        $scan setLocation {*}[$inst getLocation]
        $scan setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect

# Count what is left unswapped
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan_swap: $swapped flops swapped, $plain left"
if {$plain} {
    error "scan_swap: $plain flops have no scan twin"
}

write_db build/flow/4_scan_swap.odb
puts "scan_swap: written build/flow/4_scan_swap.odb"
