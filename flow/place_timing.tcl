# Placed timing report

source flow/libraries.tcl
read_db build/flow/8_detail_place.odb
source flow/timing_setup.tcl
estimate_parasitics -placement

set report build/flow/reports/place_timing.rpt
file mkdir build/flow/reports

# Summarize the slow corner
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
set channel [open $report w]
puts $channel "Placed timing of chip_eq with placement parasitics at ss 1.60 V 100 C, 5% derate, 0.4 ns setup uncertainty"
puts $channel [format "%d cells, %.0f um2 without taps and macros" $cells $cell_area]
close $channel
puts "place_timing: placement parasitics, ss 1.60 V 100 C, 5% derate, 0.4 ns setup uncertainty"
puts [format "place_timing: %d cells, %.0f um2 without taps and macros" $cells $cell_area]
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -max
report_tns

# List the worst endpoints and paths
report_checks -path_delay max -corner slow -group_path_count 30 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report

# Find every register of the scheduler loop
# All paths through the first grant end at these registers, the bank address registers included.
set scheduler_pins {}
foreach cell [all_registers -edge_triggered] {
    if {![string match u_scheduler/* [get_full_name $cell]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && ![string match */CLK [get_full_name $pin]]} {
            lappend scheduler_pins $pin
        }
    }
}
# Sort their slack by register group
# Bank address registers go by bank (eight bits of bank_addr1 each), the rest by their name.
set worst [dict create]
foreach pin $scheduler_pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
        continue
    }
    set name [get_full_name $pin]
    if {[regexp {bank_addr1\[([0-9]+)\]} $name -> bit]} {
        set group "bank [expr {$bit / 8}] address"
    } elseif {[regexp {bank_csb1\[([0-9]+)\]} $name -> bank]} {
        set group "bank $bank address"
    } elseif {[regexp {u_scheduler/([a-z_0-9]+)} $name -> register]} {
        set group $register
    }
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
    }
}
set channel [open $report a]
puts $channel "\nWorst setup slack into the scheduler's registers, 1.5 ns needed"
foreach group [lsort [dict keys $worst]] {
    set line [format "place_timing: %-24s %7.3f ns" $group [dict get $worst $group]]
    puts $line
    puts $channel $line
}
close $channel
report_checks -path_delay max -corner slow -to $scheduler_pins -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -to $scheduler_pins -fields {fanout cap slew} -digits 3 >> $report

# Time the paths through the first grant, 1.5 ns needed
# Every such path crosses one of the oldest-carrier nets, which synthesis keeps by name.
set channel [open $report a]
foreach k {0 1 2 3} {
    set net [get_nets -quiet [format {u_scheduler/oldest[%d]} $k]]
    if {$net eq ""} {
        error "place_timing: no net u_scheduler/oldest\[$k\]"
    }
    set path [lindex [find_timing_paths -through $net -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set line [format "place_timing: first grant through oldest\[%d\] %7.3f ns to %s" $k [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $channel $line
}
close $channel
puts "place_timing: written $report"
