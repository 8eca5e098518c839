# Slew and capacitance repair on the routed database
# The ECO rounds split a net whose loads miss the slew limit with one buffer halfway between the
# driver and the middle of those loads (flow/scripts/eco_round.tcl, closing_repair). Where the loads
# lie on both sides of the driver, that buffer lands beside the driver and drives both long routes
# again: on flow-15 one address net fed bank 4's and bank 7's addr0[2], 820 and 800 um west and east
# of its buf_12, and after five rounds three buffers stood in a row at the driver and the two pins
# read 1.98 and 1.69 ns at the slow corner against the constraints' 1.5 ns. This stage gives each
# load with a miss a buffer of its own, halfway between the driver and that load, so that each half
# of the route is driven on its own.
# The constraints hold clock pins to a tighter limit (set_max_transition -clock_path, 0.5 ns), which
# report_check_types applies only to ideal clocks: on propagated clocks it holds them to the
# design-wide 1.5 ns, so neither the ECO rounds nor the measurement above see a clock net over 0.5 ns.
# A hub buffer (clkbuf_16) slews about 1.5 ns per pF at the slow corner, so a hub net to a far tap,
# or to a tap split in two or three, can pass that limit at its loads. The stage therefore also
# measures every clock pin at the slow corner on the routes' extraction
# (flow/scripts/clock_path_slew.tcl), and gives each clock net with a load over 90% of the
# clock-path limit a relay, a clkbuf_16 halfway between its driver and the centre of those loads,
# which then drives them; the relay's net takes the non-default rule of the net it splits. A relay
# adds about 0.2 ns at the slow corner to the registers behind it, which no later stage balances.
# Only the new buffers are placed; every other cell is locked. The changed nets, and the trunk, hub
# and reset-tree nets as in every ECO round, are routed again; a trunk or hub net whose new guides
# detour gets a corridor of guides (flow/scripts/guides.tcl). With no miss the database passes
# through unchanged. The stage fails when a miss is left after the repair (a clock pin over the
# clock-path limit at the slow or the typical corner among them), or when a miss lies on a net that
# it cannot split (a macro's or a port's).
# Environment, for a trial on another database: SLEW_FIX_INPUT and SLEW_FIX_OUTPUT; SLEW_FIX_REPAIR=0
# measures and stops without a repair, which fails on any miss; SLEW_FIX_TRIAL=select stops after
# placing the new buffers, before routing, and writes nothing.

source flow/libraries.tcl

# Measuring session: extracts the database named by SLEW_FIX_MEASURE_DB at both corners (maximum RC
# rules at the slow corner, minimum at the fast one, as flow/scripts/extract.tcl does), reads the
# extraction back and writes report_check_types' slew and capacitance misses to SLEW_FIX_MEASURE_OUT.
# Extraction rewrites the router's patches in the session's wires, so it runs in a session that
# routes nothing.
if {[info exists ::env(SLEW_FIX_MEASURE_DB)]} {
    read_db $::env(SLEW_FIX_MEASURE_DB)
    set ::clock_tree_built 1
    source flow/timing_setup.tcl
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(SLEW_FIX_MEASURE_OUT)_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SLEW_FIX_MEASURE_OUT)_$corner.spef
    }
    report_check_types -max_slew -max_capacitance -violators > $::env(SLEW_FIX_MEASURE_OUT).rpt
    exit
}

# Detailed routing at a fixed count of threads, as in the route, ECO and clock_fix stages
set_thread_count 12
set input build/flow/10_clock.odb
set output build/flow/10_slew.odb
if {[info exists ::env(SLEW_FIX_INPUT)]} {
    set input $::env(SLEW_FIX_INPUT)
    set output $::env(SLEW_FIX_OUTPUT)
}
set repair 1
if {[info exists ::env(SLEW_FIX_REPAIR)]} {
    set repair $::env(SLEW_FIX_REPAIR)
}
file mkdir build/flow/reports build/flow/logs build/flow/slew_fix
set split_buffer sky130_fd_sc_hd__buf_8
set relay_buffer sky130_fd_sc_hd__clkbuf_16

# Measure a database in a session of its own; the pins with a slew or capacitance miss
proc measure {database prefix} {
    file delete -force $prefix.rpt
    exec env SLEW_FIX_MEASURE_DB=$database SLEW_FIX_MEASURE_OUT=$prefix openroad -no_init -no_splash \
        -threads 12 -exit flow/scripts/slew_fix.tcl >& build/flow/logs/slew_fix_measure.log
    if {![file exists $prefix.rpt]} {
        error "slew_fix: the measuring session wrote no $prefix.rpt, log in build/flow/logs/slew_fix_measure.log"
    }
    set channel [open $prefix.rpt]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+) +[0-9.]+ +[0-9.]+ +-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        } elseif {![regexp {^(|max slew|max capacitance|Pin +Limit +(Slew|Cap) +Slack|-+)$} $line]} {
            error "slew_fix: unknown line in $prefix.rpt: $line"
        }
    }
    return $pins
}

# Measure every clock pin of a database at one corner in a session of its own
# Returns the clock-path limit and the pins, each as {slew pin net driver}.
proc measure_clock {database corner prefix} {
    file delete -force $prefix.txt
    set log build/flow/logs/slew_fix_clock_$corner.log
    set status [catch {exec env CLOCK_PATH_DB=$database CLOCK_PATH_CORNER=$corner CLOCK_PATH_OUT=$prefix.txt \
        openroad -no_init -no_splash -threads 12 -exit flow/scripts/clock_path_slew.tcl >& $log}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^clock_path: \d+ pins on \d+ clock nets at the \S+ corner \(extracted\), worst \S+ ns, (\d+) over the clock-path limit ([0-9.]+) ns$} \
            $text -> over limit]} {
        error "slew_fix: the $corner clock measuring session gave no verdict, log in $log"
    }
    if {$status != ($over > 0)} {
        error "slew_fix: the $corner clock measuring session's exit status does not match its $over pins over, log in $log"
    }
    set pins {}
    set channel [open $prefix.txt]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {![regexp {^([0-9.]+) (\S+) (\S+) (\S+)$} $line -> slew pin net driver]} {
            error "slew_fix: cannot read the line '$line' of $prefix.txt"
        }
        lappend pins [list $slew $pin $net $driver]
    }
    close $channel
    puts [format "slew_fix: %d clock pins at the %s corner on %s, worst %.4f ns, %d over the clock-path limit %.3f ns" \
        [llength $pins] $corner $database [lindex $pins 0 0] $over $limit]
    return [list $limit $pins]
}

proc iterm_location {iterm} {
    set xy [$iterm getAvgXY]
    if {![lindex $xy 0]} {
        error "slew_fix: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[lindex $xy 1] / double($dbu)}] [expr {[lindex $xy 2] / double($dbu)}]]
}

set misses [measure $input build/flow/slew_fix/before]
puts "slew_fix: [llength $misses] pins with a slew or capacitance miss on $input"
foreach pin $misses {
    puts "slew_fix:   $pin"
}
# The clock pins over the relay limit, which leaves 10% under the clock-path limit for the
# difference between this extraction and sign-off's
lassign [measure_clock $input slow build/flow/slew_fix/before_clock_slow] clock_limit clock_pins
set relay_limit [expr {0.9 * $clock_limit}]
set clock_misses [lmap entry $clock_pins {expr {[lindex $entry 0] > $relay_limit ? $entry : [continue]}}]
puts [format "slew_fix: %d clock pins over the relay limit %.3f ns" [llength $clock_misses] $relay_limit]
foreach entry $clock_misses {
    puts [format "slew_fix:   %.4f ns %s on %s from %s" {*}$entry]
}
if {![llength $misses] && ![llength $clock_misses]} {
    file copy -force $input $output
    puts "slew_fix: nothing to repair, written $output"
    exit
}
if {!$repair} {
    error "slew_fix: [llength $misses] pins with a slew or capacitance miss and [llength $clock_misses] clock pins over the relay limit, and no repair was asked for"
}

read_db $input
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/route_fill.tcl
set block [ord::get_db_block]

# Find each miss's net, its driver and its loads with a miss
set nets [dict create]
foreach name $misses {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "slew_fix: $name is not a cell pin, and a port's net is not split here"
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "slew_fix: the net of $name has [llength $driver] drivers"
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] getType] eq "BLOCK"} {
        error "slew_fix: the net of $name is driven by a macro, [get_full_name $driver]"
    }
    set key [get_full_name $net]
    if {![dict exists $nets $key]} {
        dict set nets $key [list $driver {}]
    }
    if {[get_full_name $pin] ne [get_full_name $driver]} {
        dict set nets $key [list $driver [concat [lindex [dict get $nets $key] 1] [list $pin]]]
    }
}

# Each clock net with a load over the relay limit, and those loads
# A driver's own pin over the limit counts its net; its loads over the limit are then the relay's.
set clock_nets [dict create]
foreach entry $clock_misses {
    lassign $entry slew name net driver
    if {$driver eq "port"} {
        error "slew_fix: $name on $net, driven by a port, is over the relay limit, and a port's net is not split here"
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$block findNet $net] eq "NULL"} {
        error "slew_fix: no pin $name or no net $net in $input"
    }
    if {![dict exists $clock_nets $net]} {
        dict set clock_nets $net {}
    }
    if {![$iterm isOutputSignal]} {
        dict lappend clock_nets $net $iterm
    }
}

remove_decap
set antennas_before [check_antennas -report_file build/flow/reports/slew_fix_antennas_before.rpt]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before_nets [dict create]
foreach net [$block getNets] {
    dict set before_nets [$net getName] 1
}
set changed [dict create]
set added 0
dict for {key entry} $nets {
    lassign $entry driver loads
    set db_net [$block findNet $key]
    dict set changed $db_net 1
    if {![llength $loads]} {
        # A driver over its own limit: its route is driven from a buffer beside it
        insert_buffer -buffer_cell $split_buffer -net [get_nets $key] \
            -location [iterm_location [sta::sta_to_db_pin $driver]] -buffer_name slew_fix_buffer -net_name slew_fix
        incr added
        puts "slew_fix: $key, a buffer beside its driver [get_full_name $driver]"
        continue
    }
    set source [iterm_location [sta::sta_to_db_pin $driver]]
    foreach load $loads {
        set target [iterm_location [sta::sta_to_db_pin $load]]
        set location [list [expr {([lindex $source 0] + [lindex $target 0]) / 2.0}] \
            [expr {([lindex $source 1] + [lindex $target 1]) / 2.0}]]
        insert_buffer -buffer_cell $split_buffer -load_pins [list $load] -location $location \
            -buffer_name slew_fix_buffer -net_name slew_fix
        incr added
        puts [format "slew_fix: %s, a buffer at %.1f %.1f um for %s, %.1f um from its driver" $key {*}$location \
            [get_full_name $load] [expr {abs([lindex $target 0] - [lindex $source 0]) + abs([lindex $target 1] - [lindex $source 1])}]]
    }
}
foreach net [$block getNets] {
    if {![dict exists $before_nets [$net getName]]} {
        dict set changed $net 1
    }
}
set relays {}
dict for {name loads} $clock_nets {
    set net [$block findNet $name]
    if {![llength $loads]} {
        error "slew_fix: only the driver of $name is over the relay limit"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set source [iterm_location $driver]
    set points [lmap iterm $loads {iterm_location $iterm}]
    set centre [list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set location [list [expr {([lindex $source 0] + [lindex $centre 0]) / 2.0}] \
        [expr {([lindex $source 1] + [lindex $centre 1]) / 2.0}]]
    set nets_before [dict create]
    foreach other [$block getNets] {
        dict set nets_before [$other getName] 1
    }
    insert_buffer -buffer_cell $relay_buffer \
        -load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location $location -buffer_name clock_relay -net_name ${name}_relay
    set new_nets [lmap other [$block getNets] {expr {[dict exists $nets_before [$other getName]] ? [continue] : $other}}]
    if {[llength $new_nets] != 1} {
        error "slew_fix: the relay on $name made [llength $new_nets] nets"
    }
    set relay_net [lindex $new_nets 0]
    $relay_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $relay_net setNonDefaultRule [$net getNonDefaultRule]
    }
    dict set changed $net 1
    dict set changed $relay_net 1
    lappend relays [$relay_net getName]
    incr added
    puts [format "slew_fix: %s, a relay at %.1f %.1f um driving %d of its loads on %s, which lie %.1f um from its driver" \
        $name {*}$location [llength $loads] [$relay_net getName] \
        [expr {abs([lindex $centre 0] - [lindex $source 0]) + abs([lindex $centre 1] - [lindex $source 1])}]]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $relays {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            puts [format "slew_fix: %s placed at %.1f %.1f um" [$inst getName] {*}[iterm_location [$inst findITerm A]]]
        }
    }
}
if {[info exists ::env(SLEW_FIX_TRIAL)] && $::env(SLEW_FIX_TRIAL) eq "select"} {
    puts "slew_fix: trial stopped before routing"
    exit
}

# Route the clock trunk, hub and core reset-tree nets again, as every ECO round does
# A session's detailed route on flow-12's routed database stopped with DRT-1231 on a reset-tree pin
# that nothing had touched (flow/scripts/clock_fix.tcl).
set held_nets {}
foreach net [$block getNets] {
    if {[regexp {^(clock_(trunk|hub)_.*|core_reset_tree_[0-9]+)$} [$net getName]]} {
        lappend held_nets $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source flow/scripts/overflow.tcl
set overflow [global_route_overflow [list global_route -end_incremental -allow_congestion \
    -congestion_report_file build/flow/reports/slew_fix_congestion.rpt]]
puts "slew_fix: $added buffers added, [dict size $changed] nets and [llength $held_nets] trunk, hub and reset-tree nets\
    routed again, overflow $overflow after the incremental global route"
if {$overflow != 0} {
    error "slew_fix: overflow $overflow after the incremental global route"
}
source flow/scripts/guides.tcl
guard_clock_guides slew_fix 300.0
fill_with_decap [scheduler_area slew_fix]
global_connect
detailed_route -output_drc build/flow/reports/slew_fix_drc.rpt -droute_end_iter 24 -verbose 1
set violations [drt::detailed_route_num_drvs]
set unrouted [lmap net [concat [dict keys $changed] $held_nets] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    error "slew_fix: [llength $unrouted] nets left without a wire: [join [lrange $unrouted 0 9] {, }]"
}
if {$violations != 0} {
    error "slew_fix: $violations router violations, in build/flow/reports/slew_fix_drc.rpt"
}
set antennas [check_antennas -report_file build/flow/reports/slew_fix_antennas.rpt]
puts "slew_fix: $violations router violations, $antennas antenna violations (the input had $antennas_before)"

# Mend any net that the new routes took over the antenna ratio, as clock_fix does
for {set pass 1} {$antennas > $antennas_before && $pass <= 2} {incr pass} {
    remove_decap
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] 1
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    check_placement -verbose
    set diode_nets [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set diode_nets [$net getName] $net
                }
            }
        }
    }
    foreach net [dict values $diode_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    fill_with_decap [scheduler_area slew_fix]
    global_connect
    detailed_route -output_drc build/flow/reports/slew_fix_drc_antenna_$pass.rpt -droute_end_iter 24 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file build/flow/reports/slew_fix_antennas.rpt]
    puts "slew_fix: antenna pass $pass, [dict size $diode_nets] nets took diodes, $violations router violations, $antennas antenna violations"
    if {$violations != 0} {
        error "slew_fix: $violations router violations after antenna pass $pass"
    }
}
if {$antennas > $antennas_before} {
    error "slew_fix: $antennas nets over the antenna ratio after routing, $antennas_before before, in build/flow/reports/slew_fix_antennas.rpt"
}
write_db $output
puts "slew_fix: written $output"

# Judge the repaired database on its own extraction
set left [measure $output build/flow/slew_fix/after]
set clock_left 0
foreach corner {slow typical} {
    lassign [measure_clock $output $corner build/flow/slew_fix/after_clock_$corner] clock_limit after
    foreach entry $after {
        if {[lindex $entry 0] > $clock_limit} {
            incr clock_left
            puts [format "slew_fix: still over the clock-path limit at the %s corner: %.4f ns %s on %s from %s" $corner {*}$entry]
        }
    }
    foreach entry [lrange $after 0 4] {
        puts [format "slew_fix:   %s %.4f ns %s on %s from %s" $corner {*}$entry]
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/slew_fix/after_$corner.spef
}
report_stage slew_fix $overflow $violations
if {[llength $left] || $clock_left} {
    file delete $output
    error "slew_fix: [llength $left] pins still miss the slew or capacitance limit ([join $left {, }]) and $clock_left clock pins the clock-path limit"
}
puts "slew_fix: no slew or capacitance miss left, and no clock pin over the clock-path limit at the slow or typical corner"
