# Core clock insertion delay and skew

source flow/libraries.tcl
set database $::env(CLOCK_DB)
read_db $database
set ::clock_tree_built 1
source flow/timing_setup.tcl
puts "clock: $database read"

# Find out whether the database is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Extract each corner with its own rules, or estimate from placement
# The slow corner takes the maximum RC rules and the fast corner the minimum ones.
if {$routed} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set scratch $::env(CLOCK_SCRATCH)
    file mkdir $scratch
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $scratch/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $scratch/$corner.spef
    }
    puts "clock: parasitics extracted from the routes"
} else {
    estimate_parasitics -placement
    puts "clock: parasitics estimated from placement"
}

# Collect every core_clk sink by its active edge
# The register list holds the SRAM clock pins too, and leaves out the clock gates.
set sinks {}
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
        lappend sinks [list $pin $edge]
    }
}
set sink_names [lsort -unique [lmap sink $sinks {get_full_name [lindex $sink 0]}]]
if {![llength $sinks]} {
    puts "clock: FAIL, no core_clk sinks found"
    exit 1
}

# Read the late latency of each active edge at each sink and corner
# Latencies include the derates of the constraints, so they are the ones that setup checks see.
# An SRAM clock pin is active on both edges, and the falling edge counts from half the period.
sta::worst_slack_cmd max
set clock [sta::find_clock core_clk]
set arrivals [dict create]
set missing {}
foreach sink $sinks {
    lassign $sink pin edge
    set name [get_full_name $pin]
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ core_clk \S+ \(clock prop\)} [$path tag] -> corner]} {
            continue
        }
        set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
        if {![dict exists $arrivals $corner $name] || $time > [dict get $arrivals $corner $name]} {
            dict set arrivals $corner $name $time
        }
    }
    $paths finish
    foreach corner {slow fast} {
        if {![dict exists $arrivals $corner $name]} {
            lappend missing "$corner $name"
        }
    }
}
if {[llength $missing]} {
    puts "clock: FAIL, [llength $missing] sinks have no propagated core_clk arrival, for example:"
    foreach entry [lrange $missing 0 9] {
        puts "clock:   $entry"
    }
    exit 1
}
set memory_pins {}
foreach sink $sinks {
    set pin [lindex $sink 0]
    if {[get_property [$pin instance] is_memory]} {
        lappend memory_pins [get_full_name $pin]
    }
}
puts "clock: [llength $sink_names] core_clk sinks, [llength [lsort -unique $memory_pins]] of them SRAM clock pins"

# Judge each corner against the limits
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set listed $::env(CLOCK_WORST)
set failed 0
puts [format "clock: %-6s %10s %10s %10s   (ns)" corner insertion earliest skew]
foreach corner {slow fast} {
    set ranked [lsort -real -stride 2 -index 1 -decreasing [dict get $arrivals $corner]]
    set latest [lindex $ranked 1]
    set earliest [lindex $ranked end]
    set skew [expr {$latest - $earliest}]
    puts [format "clock: %-6s %10.3f %10.3f %10.3f" $corner $latest $earliest $skew]
    dict set results $corner [list $ranked $latest $skew]
}
foreach corner {slow fast} {
    lassign [dict get $results $corner] ranked latest skew
    puts "clock: latest sinks at $corner"
    foreach {name time} [lrange $ranked 0 [expr {2 * $listed - 1}]] {
        puts [format "clock:   %7.3f  %s" $time $name]
    }
    puts "clock: earliest sinks at $corner"
    foreach {name time} [lrange $ranked end-[expr {2 * $listed - 1}] end] {
        puts [format "clock:   %7.3f  %s" $time $name]
    }
    if {$latest > $max_insertion} {
        puts [format "clock: FAIL, insertion delay %.3f ns at %s is over %.3f ns" $latest $corner $max_insertion]
        set failed 1
    }
    if {$skew > $max_skew} {
        puts [format "clock: FAIL, skew %.3f ns at %s is over %.3f ns" $skew $corner $max_skew]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts [format "clock: PASS, insertion delay and skew within %.3f ns and %.3f ns at both corners" $max_insertion $max_skew]
exit 0
