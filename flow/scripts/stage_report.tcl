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
}
