# Revision B layout change

source flow/libraries.tcl
set source_db build/flow/11_final.odb
if {[info exists ::env(ECO_SOURCE_DB)]} {
    set source_db $::env(ECO_SOURCE_DB)
}
set work build/eco/revision_b/layout
file mkdir $work
read_db $source_db
set ::clock_tree_built 1
source flow/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a register's output net by its instance name
# The database keeps the brackets of a name escaped, as in u_scheduler/pend\[0\]$_DFF_PN0_.
proc register_output {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    return [[$inst findITerm Q] getNet]
}

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Add a cell beside a point and connect its pins
set added {}
proc add_cell {name master_name x y connections} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name] eco_b_$name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

# Make a new net
# Nets take eco_b_net_ and cells eco_b_: a net and a cell of one name (eco_b_anchor_first_n on
# flow-6) stopped Yosys reading the final netlist in sign-off's crossings check.
proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] eco_b_net_$name]
}

# Read the inputs of the new rule
# anchor_first = pend[0] >= 3 && request[0] != 0, where request[0][h] = active[0] && !step[0][h][2].
# pend[0] is bits 4:0 of pend, and step[0][h][2] is bit 3h + 2 of step.
set pend_bits [lmap bit {0 1 2 3 4} {register_output [format {u_scheduler/pend\[%d\]$_DFF_PN0_} $bit]}]
set active_0 [register_output {u_scheduler/active\[0\]$_DFF_PN0_}]
set step_last [lmap bit {2 5} {register_output [format {u_scheduler/step\[%d\]$_DFFE_PN0P_} $bit]}]

# Cut each oldest net behind its driver
# The old driver now feeds the new gate, which drives the kept net and every buffer and load on it,
# so the change needs no knowledge of how repair buffered that net.
set oldest_nets {}
set base_nets {}
foreach k {0 1 2 3} {
    set net [$block findNet [format {u_scheduler/oldest\[%d\]} $k]]
    if {$net eq "NULL"} {
        error "eco: no net for oldest $k"
    }
    set driver [net_driver $net]
    set base [add_net oldest_base_$k]
    $driver disconnect
    $driver connect $base
    lappend oldest_nets $net
    lappend base_nets $base
    lassign [[$driver getInst] getLocation] x y
    dict set driver_points $k [list $x $y]
}

# Set the anchor logic at the centre of the registers that feed it
# The first-choice gates stand at the old drivers, on the loop. anchor_first starts from registers,
# so beside them it arrives ahead of the oldest nets.
set xs {}
set ys {}
foreach net [concat $pend_bits [list $active_0] $step_last] {
    lassign [[[net_driver $net] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

# Build anchor_first, low when it holds
# pend[0] >= 3 is !(!(p4 | p3 | p2) && !(p1 && p0)). NAND levels take about 0.2 ns each at the slow
# corner, where an or4 took 0.9 ns and an and3b 0.8 ns.
set high_none [add_net pend_high_none]
set low_pair_n [add_net pend_low_pair_n]
set pend_three [add_net pend_three]
set steps_done [add_net steps_done]
set anchor_first_n [add_net anchor_first_n]
add_cell pend_high_none nor3_2 $centre_x $centre_y [list A [lindex $pend_bits 2] B [lindex $pend_bits 3] \
    C [lindex $pend_bits 4] Y $high_none]
add_cell pend_low_pair_n nand2_2 $centre_x $centre_y [list A [lindex $pend_bits 0] B [lindex $pend_bits 1] Y $low_pair_n]
add_cell pend_three nand2_2 $centre_x $centre_y [list A $high_none B $low_pair_n Y $pend_three]
add_cell steps_done nand2_2 $centre_x $centre_y [list A [lindex $step_last 0] B [lindex $step_last 1] Y $steps_done]
add_cell anchor_first_n nand3_4 $centre_x $centre_y [list A $pend_three B $active_0 C $steps_done Y $anchor_first_n]

# Put carrier 0 first while anchor_first holds
# first_choice[0] = anchor_first || oldest[0], and first_choice[k] = !anchor_first && oldest[k] for k > 0.
foreach k {0 1 2 3} {
    lassign [dict get $driver_points $k] x y
    if {$k == 0} {
        add_cell first_choice_$k or2b_4 $x $y [list A [lindex $base_nets $k] B_N $anchor_first_n X [lindex $oldest_nets $k]]
    } else {
        add_cell first_choice_$k and2_4 $x $y [list A $anchor_first_n B [lindex $base_nets $k] X [lindex $oldest_nets $k]]
    }
}
puts "eco: [llength $added] cells added"

# Place the new cells without moving any other
# Fill is taken out first, and every other cell is locked while the legalizer runs.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# Route the changed nets
# Their old wires are destroyed, and the incremental global route and the detailed router reroute them.
set changed [concat $oldest_nets $base_nets $pend_bits [list $active_0] $step_last \
    [list $high_none $low_pair_n $pend_three $steps_done $anchor_first_n]]
global_route -start_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $work/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $work/antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
write_db $work/11_final.odb
puts "eco: written $work/11_final.odb"

# Write the netlist, the DEF and the parasitics
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_def $work/11_final.def
write_verilog -remove_cells $physical $work/11_final.v
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $work/11_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $work/11_final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
puts "eco: written $work/11_final.def, .v and the parasitics"

# Stream the GDS with the base run's KLayout technology
set cell_gds [list $::env(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds]
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$work/11_final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$work/11_final.gds -rd tech_file=build/flow/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $work/gds.log
puts "eco: written $work/11_final.gds"
