# Detailed routing and antenna repair on the detailed routes

source flow/libraries.tcl
read_db build/flow/10_global_route.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/route_fill.tcl
file mkdir build/flow/reports

# Pad tie cells, as in global routing, for the legalization in antenna repair
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set reserve [scheduler_area route]

# The global routing stage writes its database only without overflow
set overflow 0

# Route in detail
set drc_report build/flow/reports/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze build/flow/reports/route_maze.log -drc_report_iter_step 10 -verbose 1

# Repair and recheck antennas on the detailed routes
# A round frees the gaps for the diodes, fills them again and reroutes, up to three rounds.
set rounds 0
while {[check_antennas -report_file build/flow/reports/route_antennas.rpt] && $rounds < 3} {
    remove_decap
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    check_placement -verbose
    fill_with_decap $reserve
    detailed_route -output_drc $drc_report -output_maze build/flow/reports/route_maze.log -verbose 1
    incr rounds
}
set antennas [check_antennas -report_file build/flow/reports/route_antennas.rpt]
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations in $drc_report, $antennas antenna violations"

global_connect
estimate_parasitics -global_routing
report_stage route $overflow $violations
write_db build/flow/10_route.odb
puts "route: written build/flow/10_route.odb"
