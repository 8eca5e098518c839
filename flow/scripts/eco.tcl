# Timing and antenna ECO on the routed database
# Puts diodes on the nets that the detailed routes left over the antenna ratio, mends the slew and
# capacitance that they and the routes add, restores the first-grant reserve by sizing, and mends
# hold, on extracted parasitics. Only new and resized cells move, and only their nets are routed
# again. Each round runs in a session of its own (flow/scripts/eco_round.tcl).
# Rounds repeat, at most five (the third and later as closing rounds, eco_round.tcl), while a router
# marker is left, a net stays over the antenna ratio or open after detailed routing, or a slew,
# capacitance, setup or hold miss is left.

source flow/libraries.tcl
set_thread_count 12
file mkdir build/flow/reports build/flow/eco build/flow/logs
set max_rounds 5
set input build/flow/10_relay.odb
set opens_file ""
for {set round 1} {$round <= $max_rounds} {incr round} {
    set log build/flow/logs/eco_round_$round.log
    set access build/flow/eco/round_${round}_access.txt
    file delete build/flow/eco/round_$round.txt $access

    # Start from the nets that earlier rounds named
    # On flow-10 the same reset-tree pins lost their access points in every round, and each new
    # session cost about ten minutes of pin access and routing before it stopped.
    if {$round > 1 && [file exists build/flow/eco/round_[expr {$round - 1}]_access.txt]} {
        file copy build/flow/eco/round_[expr {$round - 1}]_access.txt $access
    }

    # Run the round again while it names a net whose pin lost its access point, at most five times
    for {set attempt 1} {1} {incr attempt} {
        set named [expr {[file exists $access] ? [llength [split [string trim [read [set channel [open $access]]][close $channel]] "\n"]] : 0}]
        set status [catch {exec env ECO_ROUND=$round ECO_INPUT=$input ECO_OPEN_NETS=$opens_file ECO_ACCESS_NETS=$access \
            openroad -no_init -no_splash -threads 12 -exit flow/scripts/eco_round.tcl >& $log} message]
        set channel [open $log]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^(eco|eco_before|balance|\[ERROR|Error)} $line]} {
                puts $line
            }
        }
        close $channel
        set now [expr {[file exists $access] ? [llength [split [string trim [read [set channel [open $access]]][close $channel]] "\n"]] : 0}]
        if {!$status || $now == $named || $attempt == 5} {
            break
        }
        file copy -force $log build/flow/logs/eco_round_${round}_attempt_$attempt.log
    }
    if {$status || ![file exists build/flow/eco/round_$round.txt]} {
        error "eco: round $round stopped, log in $log"
    }
    set channel [open build/flow/eco/round_$round.txt]
    set left [read $channel]
    close $channel
    foreach key {antennas opens slew capacitance setup hold overflow violations} {
        if {![dict exists $left $key]} {
            error "eco: round $round wrote no $key to build/flow/eco/round_$round.txt"
        }
    }
    set input build/flow/eco/after_$round.odb
    set opens_file build/flow/eco/round_${round}_opens.txt
    if {[dict get $left violations] == 0 && [dict get $left antennas] == 0 && [dict get $left opens] == 0
            && [dict get $left slew] == 0
            && [dict get $left capacitance] == 0 && [dict get $left setup] == 0.0
            && [dict get $left hold] == 0.0} {
        break
    }
}
set round [expr {min($round, $max_rounds)}]
puts "eco: $round rounds, [dict get $left violations] router violations, [dict get $left antennas] antenna\
    violations, [dict get $left opens] open nets"
file copy -force build/flow/reports/eco_antennas_$round.rpt build/flow/reports/eco_antennas.rpt
file copy -force $input build/flow/10_eco.odb
puts "eco: written build/flow/10_eco.odb"

# Report on the last round's extraction
read_db build/flow/10_eco.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/eco/after_${round}_$corner.spef
}
report_stage eco [dict get $left overflow] [dict get $left violations]
