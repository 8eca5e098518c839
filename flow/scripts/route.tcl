# Detailed routing
# Antennas that the detailed routes leave on signal nets are repaired in the timing ECO stage, which
# routes its changed nets again anyway: a round of its own here cost a full detailed routing pass
# (about an hour on flow-4, 12 minutes of it pin access).

source flow/libraries.tcl
# Detailed routing runs alone, on 12 of the 15 cores, at a fixed count so that runs repeat
set_thread_count 12
read_db build/flow/10_global_route.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/route_fill.tcl
file mkdir build/flow/reports

set_routing_layers -signal met1-met4 -clock met3-met4

# Pad tie cells
# The antenna pass below legalizes its diodes, and a conb_1 that abuts some cells breaks npc.2.
# flow-9's diodes were placed without it, and the ECO's first round then refused two tie cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The global routing stage writes its database only without overflow
set overflow 0

# Route in detail
set drc_report build/flow/reports/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze build/flow/reports/route_maze.log -drc_report_iter_step 10 -verbose 1

# Repair antennas here while any clock trunk or hub net is over the ratio
# The ECO rounds hold those nets' wires as routed here, so they must meet the ratio now. The nets
# that take diodes are routed again through an incremental global route, as in the ECO rounds, with
# the decap taken out for the diodes and put back before routing. On flow-9 the diodes found no
# room with the decap in place (DPL-0036), which stopped the stage after its detailed routing.
proc antenna_nets {report} {
    set names {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    return $names
}
for {set pass 1} {1} {incr pass} {
    set antennas [check_antennas -report_file build/flow/reports/route_antennas.rpt]
    set names [antenna_nets build/flow/reports/route_antennas.rpt]
    if {[llength $names] != $antennas} {
        error "route: build/flow/reports/route_antennas.rpt names [llength $names] nets, check_antennas counted $antennas"
    }
    set held [lsearch -all -inline -regexp $names {^(clk|clock_trunk_.*|clock_hub_.*)$}]
    puts "route: $antennas nets over the antenna ratio, [llength $held] of them trunk or hub nets[expr {[llength $held] ? \
        " ([join $held {, }])" : ""}]"
    if {![llength $held] || $pass > 2} {
        break
    }
    if {$pass == 1} {
        write_db build/flow/10_route_detailed.odb
    }
    remove_decap
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    check_placement -verbose
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "route: no net $name, named in build/flow/reports/route_antennas.rpt"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    fill_with_decap [scheduler_area route]
    global_connect
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
}
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations in $drc_report, $antennas antenna violations left to the ECO stage"

global_connect
estimate_parasitics -global_routing
report_stage route $overflow $violations
write_db build/flow/10_route.odb
puts "route: written build/flow/10_route.odb"
