# Clock-path slew repair on the routed database, ahead of the ECO
# The constraints hold every clock pin to the clock-path slew limit (set_max_transition -clock_path,
# 0.5 ns), which report_check_types applies only to ideal clocks: on propagated clocks it holds them
# to the design-wide 1.5 ns, so the repairs of the tree, global-route and ECO stages do not see a
# clock net over 0.5 ns. A hub buffer (clkbuf_16) slews about 1.5 ns per pF at the slow corner, so a
# hub net to a far tap, or to a tap split in two or three, can pass that limit at its loads.
# This stage measures every clock pin at the slow corner on the route stage's extraction
# (flow/scripts/clock_path_slew.tcl), and gives each clock net with a load over 80% of the limit a
# relay, a clkbuf_16 halfway between its driver and the centre of those loads, which then drives
# them; the relay's net takes the non-default rule of the net it splits. A relay adds about 0.2 ns
# at the slow corner to the registers behind it, so it goes in ahead of the ECO, whose first round
# balances the clock leaves again and whose rounds repair setup and hold on the extracted routes.
# The ECO rounds and the clock_fix and slew_fix stages route the hub nets again, which moves their
# slew; slew_fix measures every clock pin once more and relays what is then over 90% of the limit.
# Only the relays are placed; every other cell is locked. The changed nets, and the trunk, hub and
# reset-tree nets as in every ECO round, are routed again; a trunk or hub net whose new guides detour
# gets a corridor of guides (flow/scripts/guides.tcl). With no load over 80% the database passes
# through unchanged. The stage fails when a miss lies on a port's net or a changed net is left
# without a wire; router markers and antenna violations go to the ECO rounds, which repeat while
# one is left, and a clock pin still over the limit to slew_fix, which fails on it.
# Environment, for a trial on another database: CLOCK_RELAY_INPUT and CLOCK_RELAY_OUTPUT;
# CLOCK_RELAY_TRIAL=select stops after placing the relays, before routing, and writes nothing.

source flow/libraries.tcl
# Detailed routing at a fixed count of threads, as in the route, ECO, clock_fix and slew_fix stages
set_thread_count 12
set input build/flow/10_route.odb
set output build/flow/10_relay.odb
if {[info exists ::env(CLOCK_RELAY_INPUT)]} {
    set input $::env(CLOCK_RELAY_INPUT)
    set output $::env(CLOCK_RELAY_OUTPUT)
}
set work build/flow/clock_relay
file mkdir build/flow/reports build/flow/logs $work
set relay_master sky130_fd_sc_hd__clkbuf_16
set relay_share 0.8

# Measure every clock pin of a database at one corner in a session of its own
# Returns the clock-path limit and the pins, each as {slew pin net driver}.
proc measure {database corner prefix} {
    file delete -force $prefix.txt
    set log build/flow/logs/clock_relay_measure_$corner.log
    set status [catch {exec env CLOCK_PATH_DB=$database CLOCK_PATH_CORNER=$corner CLOCK_PATH_OUT=$prefix.txt \
        openroad -no_init -no_splash -threads 12 -exit flow/scripts/clock_path_slew.tcl >& $log}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^clock_path: \d+ pins on \d+ clock nets at the \S+ corner \(extracted\), worst \S+ ns, (\d+) over the clock-path limit ([0-9.]+) ns$} \
            $text -> over limit]} {
        error "clock_relay: the $corner measuring session gave no verdict, log in $log"
    }
    if {$status != ($over > 0)} {
        error "clock_relay: the $corner measuring session's exit status does not match its $over pins over, log in $log"
    }
    set pins {}
    set channel [open $prefix.txt]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {![regexp {^([0-9.]+) (\S+) (\S+) (\S+)$} $line -> slew pin net driver]} {
            error "clock_relay: cannot read the line '$line' of $prefix.txt"
        }
        lappend pins [list $slew $pin $net $driver]
    }
    close $channel
    puts [format "clock_relay: %d clock pins at the %s corner on %s, worst %.4f ns, %d over the clock-path limit %.3f ns" \
        [llength $pins] $corner $database [lindex $pins 0 0] $over $limit]
    return [list $limit $pins]
}

lassign [measure $input slow $work/before_slow] limit pins
set relay_limit [expr {$relay_share * $limit}]
set misses [lmap entry $pins {expr {[lindex $entry 0] > $relay_limit ? $entry : [continue]}}]
puts [format "clock_relay: %d clock pins over the relay limit %.3f ns" [llength $misses] $relay_limit]
foreach entry $misses {
    puts [format "clock_relay:   %.4f ns %s on %s from %s" {*}$entry]
}
if {![llength $misses]} {
    file copy -force $input $output
    puts "clock_relay: nothing to relay, written $output"
    exit
}

read_db $input
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/route_fill.tcl
set block [ord::get_db_block]

proc iterm_location {iterm} {
    set xy [$iterm getAvgXY]
    if {![lindex $xy 0]} {
        error "clock_relay: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[lindex $xy 1] / double($dbu)}] [expr {[lindex $xy 2] / double($dbu)}]]
}

# Each clock net with a load over the relay limit, and those loads
# A driver's own pin over the limit counts its net; its loads over the limit are then the relay's.
set nets [dict create]
foreach entry $misses {
    lassign $entry slew name net driver
    if {$driver eq "port"} {
        error "clock_relay: $name on $net, driven by a port, is over the relay limit, and a port's net is not split here"
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$block findNet $net] eq "NULL"} {
        error "clock_relay: no pin $name or no net $net in $input"
    }
    if {![dict exists $nets $net]} {
        dict set nets $net {}
    }
    if {![$iterm isOutputSignal]} {
        dict lappend nets $net $iterm
    }
}

remove_decap
set antennas_before [check_antennas -report_file build/flow/reports/clock_relay_antennas_before.rpt]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed [dict create]
set relays {}
dict for {name loads} $nets {
    set net [$block findNet $name]
    if {![llength $loads]} {
        error "clock_relay: only the driver of $name is over the relay limit"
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
    insert_buffer -buffer_cell $relay_master \
        -load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location $location -buffer_name clock_relay -net_name ${name}_relay
    set new_nets [lmap other [$block getNets] {expr {[dict exists $nets_before [$other getName]] ? [continue] : $other}}]
    if {[llength $new_nets] != 1} {
        error "clock_relay: the relay on $name made [llength $new_nets] nets"
    }
    set relay_net [lindex $new_nets 0]
    $relay_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $relay_net setNonDefaultRule [$net getNonDefaultRule]
    }
    dict set changed $net 1
    dict set changed $relay_net 1
    lappend relays [$relay_net getName]
    puts [format "clock_relay: %s, a relay at %.1f %.1f um driving %d of its loads on %s, which lie %.1f um from its driver" \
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
            puts [format "clock_relay: %s placed at %.1f %.1f um" [$inst getName] {*}[iterm_location [$inst findITerm A]]]
        }
    }
}
if {[info exists ::env(CLOCK_RELAY_TRIAL)] && $::env(CLOCK_RELAY_TRIAL) eq "select"} {
    puts "clock_relay: trial stopped before routing"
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
    -congestion_report_file build/flow/reports/clock_relay_congestion.rpt]]
puts "clock_relay: [llength $relays] relays added, [dict size $changed] nets and [llength $held_nets] trunk, hub and reset-tree nets\
    routed again, overflow $overflow after the incremental global route"
if {$overflow != 0} {
    error "clock_relay: overflow $overflow after the incremental global route"
}
source flow/scripts/guides.tcl
guard_clock_guides clock_relay 300.0
fill_with_decap [scheduler_area clock_relay]
global_connect
detailed_route -output_drc build/flow/reports/clock_relay_drc.rpt -droute_end_iter 24 -verbose 1
set violations [drt::detailed_route_num_drvs]
set unrouted [lmap net [concat [dict keys $changed] $held_nets] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    error "clock_relay: [llength $unrouted] nets left without a wire: [join [lrange $unrouted 0 9] {, }]"
}
set antennas [check_antennas -report_file build/flow/reports/clock_relay_antennas.rpt]
# Router markers and antenna violations are left to the ECO rounds, which repeat while one is left
puts "clock_relay: $violations router violations, $antennas antenna violations (the input had $antennas_before)"
write_db $output
puts "clock_relay: written $output"

# Judge the database on its own extraction
set left 0
foreach corner {slow typical} {
    lassign [measure $output $corner $work/after_$corner] limit after
    foreach entry $after {
        if {[lindex $entry 0] > $limit} {
            incr left
            puts [format "clock_relay: still over at the %s corner: %.4f ns %s on %s from %s" $corner {*}$entry]
        }
    }
    foreach entry [lrange $after 0 4] {
        puts [format "clock_relay:   %s %.4f ns %s on %s from %s" $corner {*}$entry]
    }
}
exec env EXTRACT_DB=$output EXTRACT_PREFIX=$work/after \
    openroad -no_init -no_splash -threads 12 -exit flow/scripts/extract.tcl >& build/flow/logs/clock_relay_extract.log
foreach corner {slow fast} {
    read_spef -corner $corner $work/after_$corner.spef
}
report_stage clock_relay $overflow $violations
puts "clock_relay: $left clock pins over the clock-path slew limit at the slow and typical corners, left to slew_fix"
