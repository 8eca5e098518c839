# One round of the timing and antenna ECO, in a session of its own
# Frees the gaps, puts diodes on the nets over the antenna ratio, extracts, repairs slew,
# capacitance, setup and hold, routes the changed nets, the clock trunk's and those that the last
# round left open, and extracts again. flow/scripts/eco.tcl runs the rounds and reads what each left.
# Environment: ECO_ROUND, the round's number; ECO_INPUT, the routed database that it starts from;
# ECO_OPEN_NETS, a file naming the nets that the last round left open (empty for the first round).

foreach name {ECO_ROUND ECO_INPUT ECO_OPEN_NETS} {
    if {![info exists ::env($name)]} {
        error "eco: $name is not set"
    }
}
source flow/libraries.tcl
# Detailed routing runs alone, on 12 of the 15 cores, at a fixed count so that runs repeat
set_thread_count 12
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/route_fill.tcl
file mkdir build/flow/reports build/flow/eco
set block [ord::get_db_block]
# Extract each corner with its own rules, in a session of its own on a copy of the database
# Extraction in this session would rewrite the router's patches, which the detailed router then
# rejects (DRT-1010 on flow-4).
proc extract_corners {name} {
    write_db build/flow/eco/$name.odb
    exec env EXTRACT_DB=build/flow/eco/$name.odb EXTRACT_PREFIX=build/flow/eco/$name \
        openroad -no_init -no_splash -threads 12 -exit flow/scripts/extract.tcl >& build/flow/logs/eco_extract_$name.log
    foreach corner {slow fast} {
        read_spef -corner $corner build/flow/eco/${name}_$corner.spef
    }
}

# Find the nets that the extraction reached only in part, as database nets
# Such a net is open: its driver reaches some of its loads and not the others. The report lists
# each partly annotated driver with one leading space, and its loads with two.
proc open_nets {name} {
    set report build/flow/reports/eco_annotation_$name.rpt
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set partial -1
    set nets [dict create]
    foreach line $lines {
        if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
            set partial $count
            continue
        }
        if {$partial >= 0 && [regexp {^ (\S+)$} $line -> driver]} {
            set pin [get_pins -quiet $driver]
            if {$pin eq ""} {
                set pin [get_ports -quiet $driver]
            }
            if {[llength $pin] != 1} {
                error "eco: cannot find the partly annotated driver $driver in $report"
            }
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net eq "NULL" || $net eq ""} {
                error "eco: no database net for the partly annotated driver $driver in $report"
            }
            dict set nets [$net getName] $net
        }
    }
    if {$partial < 0} {
        error "eco: no count of partly annotated drivers in $report"
    }
    if {$partial != [dict size $nets]} {
        error "eco: $report counts $partial partly annotated drivers and lists [dict size $nets] nets"
    }
    return [dict values $nets]
}

# Record each cell's master and place
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# Find the clock trunk and hub nets
# Their wires carry the trunk's non-default rule. On flow-4 the ECO's detailed routing left 26 of
# them open, two of them with new diodes and the rest with no change of their own; routed again
# on their own they closed with no violation. They are therefore routed again in every round.
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clock_trunk_* [$net getName]] || [string match clock_hub_pair_* [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Legalize the changed cells and route their nets, the trunk nets and any open net again
# Every unchanged cell is locked while the legalizer runs, and placed again after it. Congestion
# left by the incremental global route is counted and left to the detailed router, which reports
# what it cannot mend; the count takes the edges on routing layers, as the global stage does.
# Returns the counts of changed cells, nets routed again, congested edges and router violations.
proc route_changes {round before extra_nets} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed_cells 0
    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    set removed 0
    dict for {name state} $before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    foreach net [concat [trunk_nets] $extra_nets] {
        dict set changed_nets [$net getName] $net
    }
    foreach net [dict values $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round, $changed_cells cells added, resized or moved, $removed removed,\
        [dict size $changed_nets] nets to route again"

    # The router keeps the report's name as given, not a copy, and writes to it again when
    # repair_antennas routes later in the session: passed from a procedure's variable, the name was
    # freed, and flow-4's ECO wrote those later reports to files named after whatever came to stand
    # in its place. The names are therefore held in global variables, and later reports go to a
    # file of their own. The router writes no report when no edge is congested.
    set ::eco_congestion_report build/flow/reports/eco_congestion_$round.rpt
    file delete $::eco_congestion_report
    global_route -end_incremental -allow_congestion -congestion_report_file $::eco_congestion_report
    set overflow 0
    if {[file exists $::eco_congestion_report]} {
        set channel [open $::eco_congestion_report]
        set overflow [regexp -all -line {^\s*bbox = .* on Layer met[0-9]} [read $channel]]
        close $channel
    }
    set ::eco_later_congestion_report build/flow/reports/eco_congestion_later_$round.rpt
    grt::set_congestion_report_file $::eco_later_congestion_report
    puts "eco: round $round, $overflow congested edges after the incremental global route"
    fill_with_decap [scheduler_area eco]
    global_connect
    # The passes stop at 24: on flow-5 the first round reached its last 2 markers (met4 spacing of
    # bank_dout1[35] at a south bank's top edge, left by the route stage) in its 14th pass and ran to the 52nd
    # without a change, and on flow-4's database the rounds reached 0 within 12 passes.
    detailed_route -output_drc build/flow/reports/eco_drc_$round.rpt -droute_end_iter 24 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "eco: round $round, $violations router violations"
    return [list $changed_cells [dict size $changed_nets] $overflow $violations]
}

# Count what is left to mend after a round, on the session's extracted parasitics
# Setup is read in the functional mode, as sign-off reads it, and without the scheduler's reserve,
# which is a repair setting only. Hold is read with the scan inputs free, so shift paths count.
proc round_misses {} {
    set misses [dict create slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene fast min]], 0.0)}]]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    dict set misses setup [expr {min([sta::time_sta_ui [sta::worst_slack_scene slow max]], 0.0)}]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    return $misses
}

# Repair slew, capacitance, setup and hold on the session's extracted parasitics
# Nets whose cells change are timed on wire-load estimates until they are extracted again
# (EST-0027); the margins leave room for that.
# Setup is repaired in the functional mode, with the scheduler's reserve, by sizing and pin swaps
# only. Sign-off's functional mode holds scan_en and test_mode at 0; with them free, paths from
# rst_n through the reset synchronizer's test bypass, which no repair can mend, held repair_timing
# in its first pass for over 20 minutes in flow-3's global-route stage. On flow-4, with buffering
# and cloning allowed, repair put a clone 140 um from its driver on a wire-load estimate, and the
# extracted setup slack fell from +0.531 to -0.605 ns; sizing keeps each net's wires.
# Hold is repaired with the scan inputs free again, so that shift paths are mended too. Its margin
# covers the typical corner, which the session does not load and sign-off times.
proc repair_round {} {
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    source flow/scheduler_reserve.tcl
    repair_timing -setup -setup_margin 0.05 -max_passes 200 -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -verbose
    set_clock_uncertainty -setup 0.4 $scheduler_clocks
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_timing -hold -hold_margin 0.08 -verbose
}

# Mend the routed design
# On flow-4 the route stage left 71 nets over the antenna ratio, a first round 13 and a second 1
# (with the antenna rounds alone); after them 151 slew and 26 capacitance misses were left, one of
# 3.6 ns at the slow corner on u_accumulator/_04426_, a net that had taken a diode and been routed
# again. Each round therefore repairs on its own extraction.
# Decap and fill leave no room beside a cell, so they are taken out first and placed again after
# the change. Extraction comes after the diodes and the removals: cells destroyed or added after it
# left the parasitics inconsistent (EST-0104), and a second round in the same session stopped with
# EST-0104 once the new extraction was read (flow-5); each round therefore has a session of its own.
# The first round's antenna margin is 10%: at 50%, flow-4 took 4,158 diodes, whose load broke the
# slew limit on 2,220 of their pins and on the SRAM address pins at the slow corner, and still left
# 16 nets over the ratio. Later rounds take 30% on the few nets left, which have been routed again
# once already.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set antennas [check_antennas -report_file build/flow/reports/eco_antennas_start_$round.rpt]
puts "eco: round $round, $antennas antenna violations on the routes it starts from"
set opens_in {}
if {$::env(ECO_OPEN_NETS) ne ""} {
    set channel [open $::env(ECO_OPEN_NETS)]
    foreach name [split [string trim [read $channel]] "\n"] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name, named open by the last round"
        }
        lappend opens_in $net
    }
    close $channel
}
remove_decap
set before [cell_states]
if {$antennas} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [expr {$round == 1 ? 10 : 30}]
    check_placement -verbose
}
extract_corners before_$round
if {$round == 1} {
    report_stage eco_before 0 0
}
global_route -start_incremental
repair_round
set figures [route_changes $round $before $opens_in]
set overflow [lindex $figures 2]
set violations [lindex $figures 3]

# Read what the round left, on its own extraction
# extract_corners writes the routed database as build/flow/eco/after_ROUND.odb before extracting.
set antennas [check_antennas -report_file build/flow/reports/eco_antennas_$round.rpt]
extract_corners after_$round
set opens [open_nets after_$round]
set misses [round_misses]
puts "eco: round $round, $antennas antenna violations, [llength $opens] open nets[expr {[llength $opens] ? \
    " ([join [lmap net $opens {$net getName}] {, }])" : ""}], [dict get $misses slew] slew and\
    [dict get $misses capacitance] capacitance violations, setup [format %.3f [dict get $misses setup]] ns,\
    hold [format %.3f [dict get $misses hold]] ns"
set channel [open build/flow/eco/round_${round}_opens.txt w]
foreach net $opens {
    puts $channel [$net getName]
}
close $channel
set channel [open build/flow/eco/round_$round.txt w]
puts $channel [dict merge $misses [dict create antennas $antennas opens [llength $opens] overflow $overflow \
    violations $violations]]
close $channel
puts "eco: round $round written build/flow/eco/after_$round.odb"
