# Timing repair on the global routes, global routing, antenna repair and decap

source flow/libraries.tcl
read_db build/flow/9_balance.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/route_fill.tcl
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

# Time on the balance stage's global routes
pin_access
set congestion_report build/flow/reports/route_congestion.rpt
set overflow 0
estimate_parasitics -global_routing
source flow/scripts/rebalance.tcl
set leaves [rebalance_leaves]
puts [format "balance: leaves from %.3f to %.3f ns on the global routes" [lindex $leaves 0 1] [lindex $leaves end 1]]

# Repair the timing that the global routes show, then route globally again
# The scheduler's reserve is left to placement and the tree. Held here as well, it kept repair_timing
# in its first iteration for over 20 minutes on flow-3 without a line of progress. The second route
# is a full one: an incremental reroute after the repair stopped with GRT-0228 (an edge usage of 65535).
repair_design
repair_timing -setup_margin 0.05 -hold_margin 0.1 -verbose
detailed_placement
set overflow [global_route_overflow [list global_route -congestion_iterations 100 -congestion_report_file $congestion_report \
    -allow_congestion]]
if {$overflow} {
    write_db build/flow/10_global_route_failed.odb
    error "route: overflow $overflow after the repair, see $congestion_report"
}

# Repair antennas on the global routes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

set reserve [scheduler_area route_global]
fill_with_decap $reserve
estimate_parasitics -global_routing
report_stage global_route_repaired $overflow
write_db build/flow/10_global_route.odb

