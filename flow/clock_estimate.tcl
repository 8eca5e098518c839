# Core clock insertion estimate

source flow/libraries.tcl
read_db build/flow/8_detail_place.odb
source flow/timing_setup.tcl
file mkdir build/flow/reports
set report [open build/flow/reports/clock_estimate.rpt w]
proc say {text} {
    global report
    puts "clock_estimate: $text"
    puts $report $text
}

# Build the scripted tree in memory on the placed database
# The same scripts as the tree stage run here without legalization or repair, and nothing is saved.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters
source flow/scripts/gate_clones.tcl
source flow/scripts/trunk.tcl
source flow/scripts/tree.tcl
source flow/scripts/balance.tcl

# Report the spread of the core clock sinks at the slow corner
# SRAM clock pins count from the falling edge, as in the tree stage.
set limit 3.8
set arrivals {}
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
        lappend arrivals [list [get_full_name $pin] [slow_arrival $pin]]
    }
}
set arrivals [lsort -real -index 1 $arrivals]
set count [llength $arrivals]
say "Core clock from the scripted tree on the placed database, ss with 5% derate, placement parasitics"
say [format "%d sinks, earliest %.3f ns, median %.3f ns, latest %.3f ns" $count [lindex $arrivals 0 1] \
    [lindex $arrivals [expr {$count / 2}] 1] [lindex $arrivals end 1]]
say [format "latest sink %s" [lindex $arrivals end 0]]
set latest [lindex $arrivals end 1]
say [format "insertion estimate %.2f ns against the %.1f ns limit, %s" $latest $limit \
    [expr {$latest <= $limit ? "within it" : "over it"}]]
say [format "skew estimate %.2f ns against the 0.6 ns limit" [expr {$latest - [lindex $arrivals 0 1]}]]
close $report
