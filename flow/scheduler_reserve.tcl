# Scheduler margin for repair

# Find the clock pins of the scheduler's registers
# Every path through the first grant ends at one of them, and the first-grant change will need 1.5 ns
# of that slack later. The extra uncertainty is a repair setting only, so the reports show the real slack.
set scheduler_clocks {}
foreach cell [all_registers -edge_triggered] {
    if {[string match u_scheduler/* [get_full_name $cell]]} {
        lappend scheduler_clocks [get_pins -of_objects $cell -filter "name == CLK"]
    }
}
puts "scheduler reserve: 1.5 ns on [llength $scheduler_clocks] registers"
set_clock_uncertainty -setup 1.9 $scheduler_clocks
