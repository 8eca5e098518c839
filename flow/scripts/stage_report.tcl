# Stage figures

# Report slack at both corners, the design area and the routing figures
proc report_stage {stage {overflow "not routed"} {violations "not routed"}} {
    set report build/flow/reports/${stage}_timing.rpt
    file mkdir [file dirname $report]
    puts "$stage: corner  setup WNS  setup TNS   hold WNS   hold TNS (ns)"
    foreach corner {slow fast} {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
        }
        puts [format "$stage: %-6s %10.3f %10.3f %10.3f %10.3f" $corner {*}$figures]
    }
    report_design_area
    puts "$stage: global route overflow $overflow, router violations $violations"

    # Write the worst paths of each corner
    report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $report
    report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $report
    report_clock_latency -scenes slow >> $report
    report_clock_latency -scenes fast >> $report
    puts "$stage: worst paths in $report"

    # Time the paths through the first grant, which keep 1.5 ns for revision B
    # Every such path crosses one of the oldest-carrier nets, which synthesis keeps by name.
    foreach k {0 1 2 3} {
        set net [get_nets -quiet [format {u_scheduler/oldest[%d]} $k]]
        if {$net eq ""} {
            error "$stage: no net u_scheduler/oldest\[$k\]"
        }
        set path [lindex [find_timing_paths -through $net -path_delay max -scenes slow -group_path_count 1 \
            -sort_by_slack] 0]
        puts [format "$stage: first grant through oldest\[%d\] %7.3f ns to %s (1.5 ns needed)" $k \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
