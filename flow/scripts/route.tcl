# Detailed routing
# Antennas that the detailed routes leave are repaired in the timing ECO stage, which routes its
# changed nets again anyway: a round of its own here cost a full detailed routing pass (about an
# hour on flow-4, 12 minutes of it pin access).

source flow/libraries.tcl
# Detailed routing runs alone, on 12 of the 15 cores, at a fixed count so that runs repeat
set_thread_count 12
read_db build/flow/10_global_route.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
file mkdir build/flow/reports

set_routing_layers -signal met1-met4 -clock met3-met4

# The global routing stage writes its database only without overflow
set overflow 0

# Route in detail
set drc_report build/flow/reports/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze build/flow/reports/route_maze.log -drc_report_iter_step 10 -verbose 1

# Count the antenna violations for the timing ECO stage
set antennas [check_antennas -report_file build/flow/reports/route_antennas.rpt]
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations in $drc_report, $antennas antenna violations left to the ECO stage"

global_connect
estimate_parasitics -global_routing
report_stage route $overflow $violations
write_db build/flow/10_route.odb
puts "route: written build/flow/10_route.odb"
