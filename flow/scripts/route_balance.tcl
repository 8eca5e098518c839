# Global routing and clock leaf balance

source flow/libraries.tcl
read_db build/flow/9_cts.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/overflow.tcl
file mkdir build/flow/reports

# Pad tie cells
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserve routing capacity on the lower layers
# Heavier adjustments on met1 and met2 than the platform's flat 0.2 leave the detailed router
# room for pin access. The lighter set that suits flat sky130hd blocks with SRAMs is used, since
# 0.6 and 0.45 on met1 and met2 left this block overflowing. met2 takes 0.3, because the dense
# row of south-edge pins in the southwest corner overflowed one edge at 0.35.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Keep signals on met1 to met4 and clocks on met3 and met4
# met5 carries only the power grid and the block's supply pins.
set_routing_layers -signal met1-met4 -clock met3-met4

# Route globally
pin_access
set congestion_report build/flow/reports/route_congestion.rpt
set overflow [global_route_overflow [list global_route -congestion_iterations 100 -congestion_report_file $congestion_report \
    -allow_congestion -verbose]]
estimate_parasitics -global_routing
report_stage global_route $overflow
if {$overflow} {
    write_db build/flow/10_global_route_failed.odb
    error "route: overflow $overflow after global routing, see $congestion_report"
}

# Balance the clock leaves on the global routes
# Pads are added and taken off in two rounds, and their nets routed incrementally. The global
# routes are saved with the database, and the repair reads them in a session of its own, since in
# this one repair_design stopped with EST-0104 (inconsistent parasitics state).
source flow/scripts/rebalance.tcl
foreach round {1 2} {
    set leaves [rebalance_leaves]
    rebalance_measure_pad $leaves
    set target [rebalance_target $leaves]
    global_route -start_incremental
    lassign [rebalance_apply $leaves $target] added removed
    rebalance_legalize
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts [format "balance: round %d on the global routes, leaves from %.3f to %.3f ns toward %.3f ns,\
        %d pads added, %d taken off" $round [lindex $leaves 0 1] [lindex $leaves end 1] $target $added $removed]
}

write_db build/flow/9_balance.odb
puts "balance: written build/flow/9_balance.odb"
