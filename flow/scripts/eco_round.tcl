# One round of the timing and antenna ECO, in a session of its own
# Frees the gaps, puts diodes on the nets over the antenna ratio, extracts, repairs slew,
# capacitance, setup and hold, routes the changed nets, the clock trunk's and those that the last
# round left open, and extracts again. Rounds after the second repair slew and capacitance by their
# own steps in place of the resizer's (closing rounds, below). flow/scripts/eco.tcl runs the rounds and reads what each left.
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
source flow/scripts/overflow.tcl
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
# The incremental detailed router rips them up wherever it works, whether or not their wires were
# destroyed, and leaves some open: 55 on flow-9's first round, and two that it could not connect
# in its third (DRT-0206). No way of holding their wires served (runs/flow-10.rst), so they are
# routed again in every round, as flow-4 to flow-8 did, and tests/clock/compare_wires.sh reports
# how many changed.
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^clock_(trunk|hub)_} [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Find the core reset tree's nets
# On flow-9 and flow-10 pins of unchanged reset-tree loads lost their access points in the ECO's
# rounds (DRT-1231 on core_reset_tree_52 and _35 in flow-10's first round, _35 again in its second),
# and each time the round ran again in a new session with the net's wire destroyed, about ten
# minutes of pin access and routing each. The 72 reset-tree nets, about 1,500 pins, are therefore
# routed again in every round, as the trunk and hub nets are.
proc reset_tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^core_reset_tree_[0-9]+$} [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Legalize the changed cells and route their nets, the trunk, hub and reset-tree nets and any open
# net again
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
    foreach net [concat [trunk_nets] [reset_tree_nets] $extra_nets] {
        dict set changed_nets [$net getName] $net
    }
    if {[info exists ::env(ECO_ACCESS_NETS)] && [file exists $::env(ECO_ACCESS_NETS)]} {
        set channel [open $::env(ECO_ACCESS_NETS)]
        foreach name [split [string trim [read $channel]] "\n"] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: round $round, no net $name, named in $::env(ECO_ACCESS_NETS)"
            }
            dict set changed_nets $name $net
        }
        close $channel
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
    # file of their own. The incremental route writes no report file, even when congested, so the
    # overflow is read from the router's own table.
    set ::eco_congestion_report build/flow/reports/eco_congestion_$round.rpt
    set overflow [global_route_overflow [list global_route -end_incremental -allow_congestion \
        -congestion_report_file $::eco_congestion_report]]
    set ::eco_later_congestion_report build/flow/reports/eco_congestion_later_$round.rpt
    grt::set_congestion_report_file $::eco_later_congestion_report
    puts "eco: round $round, overflow $overflow after the incremental global route"
    fill_with_decap [scheduler_area eco]
    global_connect
    # The passes stop at 24: on flow-5 the first round reached its last 2 markers (met4 spacing of
    # bank_dout1[35] at a south bank's top edge, left by the route stage) in its 14th pass and ran to the 52nd
    # without a change, and on flow-4's database the rounds reached 0 within 12 passes.
    # A pin that loses its access point stops the router (DRT-1231), on flow-9's first round on a
    # register beside new cells, whose own net had not changed. Its net is named in a file, and
    # flow/scripts/eco.tcl runs the round again in a new session with that net's wire destroyed too:
    # a second detailed_route in the same session left 4,332 shorts that no pass mended (flow-9).
    set ::eco_route_output ""
    if {[catch {tee -variable ::eco_route_output [list detailed_route -output_drc build/flow/reports/eco_drc_$round.rpt \
            -droute_end_iter 24 -verbose 1]} message]} {
        if {[regexp {Pin (\S+) does not have access point} "$::eco_route_output $message" -> pin_name]} {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 $slash-1]]
            if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name $slash+1 end]]] eq "NULL"
                    || [set net [$iterm getNet]] eq "NULL"} {
                error "eco: round $round, no net on $pin_name, which has no access point"
            }
            set channel [open build/flow/eco/round_${round}_access.txt a]
            puts $channel [$net getName]
            close $channel
            puts "eco: round $round, $pin_name has no access point, [$net getName] named for the round's next session"
        }
        error $message
    }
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
    repair_slack
}

# Repair setup and hold; the second half of repair_round, and the closing rounds' last step
proc repair_slack {} {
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

# Closing rounds
# Rounds after the second mend what the resizer's rounds leave. On flow-5 the second round left
# 8 nets over the antenna ratio, 213 slew and 8 capacitance misses at the slow corner. Most of the
# slew misses lay on five SRAM address nets that carried 32 to 88 diodes each: an SRAM input has a
# gate area of 0.06 um2 (flow/macro_views.sh), so a long met3 or met4 wire into it stays over the
# side-area ratio whatever the number of diodes, and every antenna repair added more of them, whose
# load then slowed the address pins to 2.7 ns. Two of the 8 nets left over the ratio end on an SRAM's
# csb0. The capacitance misses were SRAM dout1 pins (27.56 fF limit, up to 64 fF) and drivers of one
# drive strength on long routes. The resizer sees none of it on a changed net, which it times on
# wire-load estimates (EST-0027). A closing round therefore puts a buffer beside each SRAM input
# whose net is over the ratio or carries more than 8 diodes, takes that net's diodes off, buffers
# each SRAM output over its capacitance limit at the pin, and gives each other driver with a slew or
# capacitance miss on the extracted routes the next larger drive of its family until its net has
# none, or a buffer where its largest drive leaves a miss; then it repairs setup and hold as the
# earlier rounds do. On flow-5, SRAM inputs had 3.3 ns of setup slack or more and dout1 2.0 ns.

set ::closing_diode_limit 8
set ::closing_input_buffer sky130_fd_sc_hd__buf_2
set ::closing_output_buffer sky130_fd_sc_hd__buf_4
set ::closing_split_buffer sky130_fd_sc_hd__buf_8
# SRAM outputs are buffered from 90% of the view's 27.56 fF limit on. On flow-7's fifth round
# u_bank_4/u_sram/dout1[6] carried 28.08 fF on the round's own extraction and sign-off's alike,
# and report_check_types -violators and the violation count left it out while the same report
# for its net alone marked it VIOLATED (slack -0.00); its net's load is therefore read directly.
set ::closing_sram_output_cap_pf [expr {0.9 * 0.02756}]

# The nets over the antenna ratio, each with its violating pins, read from a check_antennas report
# Every line of the report must be one of its known kinds, every net must have a violating pin,
# and the nets must number as many as check_antennas counted: the report of a clean design is
# empty, so an empty or cut report cannot be told from it otherwise.
proc antenna_violations {report expected} {
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set nets [dict create]
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            dict set nets $net {}
            set pin ""
        } elseif {[regexp {^  Pin: +(\S+) \(\S+\)$} $line -> pin]} {
            if {$net eq ""} {
                error "eco: pin $pin before any net in $report"
            }
        } elseif {[regexp {^      Required ratio: +[0-9.]+ \([A-Za-z ]+\) \(VIOLATED\)$} $line]} {
            if {$pin eq ""} {
                error "eco: violation before any pin in $report"
            }
            if {$pin ni [dict get $nets $net]} {
                dict lappend nets $net $pin
            }
        } elseif {![regexp {^(|    Layer: \S+|      (Partial|Cumulative) area ratio: +[0-9.]+|      Required ratio: +[0-9.]+ \([A-Za-z ]+\) ?)$} $line]} {
            error "eco: unknown line in $report: $line"
        }
    }
    dict for {name pins} $nets {
        if {![llength $pins]} {
            error "eco: net $name has no violating pin in $report"
        }
    }
    if {[dict size $nets] != $expected} {
        error "eco: $report lists [dict size $nets] nets over the antenna ratio, check_antennas counted $expected"
    }
    return $nets
}

# Find a database net by the name that a report gives, which escapes the brackets of a hierarchy
proc report_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc is_diode {inst} {
    return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}

# The database terminal of a pin that a report names, with the brackets of a hierarchy escaped
proc report_iterm {name} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name"
    }
    return $iterm
}

# Put a diode beside each standard cell input over the antenna ratio, for the legalizer to place,
# and make a buffer whose input is over it a buf_16
# repair_antennas stopped with SIGSEGV (in RepairAntennas::setDiodeLoc, dbInst::getBBox) on flow-5's
# third round's database, whose violating inputs were the third round's new SRAM input buffers.
# One diode_2 lifts the side-area limit from 400 to about 2,774; the inputs left over the ratio
# after the third round on flow-5 read at most 2,689. A buffer's input can stay over it with
# diodes: on flow-5's fourth round an SRAM input buffer read 5,132 against 4,199 on met4. A
# buf_16's input has 9.3 times the gate area of a buf_2's (1.485 against 0.159 um2 in the kit's
# LEF), which divides the ratio by as much. SRAM inputs are buffered instead (sram_inputs_to_buffer).
proc place_diodes {violations round} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    if {$master eq "NULL"} {
        error "eco: no sky130_fd_sc_hd__diode_2 in the libraries"
    }
    set ::closing_antenna_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    set placed 0
    set resized 0
    set diodes [dict create]
    dict for {name pins} $violations {
        set net [report_net $name]
        foreach pin $pins {
            set iterm [report_iterm $pin]
            set gate [$iterm getInst]
            if {[[$gate getMaster] getType] eq "BLOCK"} {
                continue
            }
            if {[regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} [[$gate getMaster] getName] -> drive]
                    && $drive < 16} {
                $gate swapMaster $::closing_antenna_buffer_master
                dict set diodes [$gate getName] 1
                incr resized
            }
            set diode_name closing_diode_${round}_$placed
            if {[$block findInst $diode_name] ne "NULL"} {
                error "eco: $diode_name exists already"
            }
            set diode [odb::dbInst_create $block $master $diode_name]
            [$diode findITerm DIODE] connect $net
            set location [$gate getLocation]
            $diode setLocation [lindex $location 0] [lindex $location 1]
            $diode setPlacementStatus PLACED
            dict set diodes $diode_name 1
            incr placed
        }
    }
    # Legalize the diodes and resized buffers alone before the extraction: placed on their gates,
    # diodes shorted the gates' wires (ODB-0390 in the extraction of flow-5's fourth round)
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "eco: $placed diodes put beside inputs over the antenna ratio, $resized of those inputs' buffers made buf_16"
}

# The SRAM inputs to buffer: every data, address and control input whose net is over the antenna
# ratio or carries more than the diode limit
proc sram_inputs_to_buffer {violations} {
    set violating [dict create]
    dict for {name pins} $violations {
        dict set violating [[report_net $name] getName] 1
    }
    set chosen {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL}
                    || [string match clk* [[$iterm getMTerm] getName]]} {
                continue
            }
            set diodes 0
            foreach other [$net getITerms] {
                incr diodes [is_diode [$other getInst]]
            }
            if {[dict exists $violating [$net getName]] || $diodes > $::closing_diode_limit} {
                lappend chosen $iterm
            }
        }
    }
    return $chosen
}

# Take the diodes off the nets of the chosen SRAM inputs; returns those nets
proc remove_diodes {iterms} {
    set nets [dict create]
    foreach iterm $iterms {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    set removed 0
    foreach net [dict values $nets] {
        foreach iterm [$net getITerms] {
            if {[is_diode [$iterm getInst]]} {
                odb::dbInst_destroy [$iterm getInst]
                incr removed
            }
        }
    }
    puts "eco: $removed diodes taken off [dict size $nets] SRAM input nets"
    return [dict values $nets]
}

# The STA pin of a database instance terminal
proc sta_pin {iterm} {
    set name [[$iterm getMTerm] getName]
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "eco: no pin $name on [[$iterm getInst] getName]"
}

# A terminal's place in microns
proc iterm_location {iterm} {
    set xy [$iterm getAvgXY]
    if {![lindex $xy 0]} {
        error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[lindex $xy 1] / double($dbu)}] [expr {[lindex $xy 2] / double($dbu)}]]
}

# The pins with a slew or capacitance miss, read from report_check_types
proc electrical_misses {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+) +[0-9.]+ +[0-9.]+ +-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        } elseif {![regexp {^(|max slew|max capacitance|Pin +Limit +(Slew|Cap) +Slack|-+)$} $line]} {
            error "eco: unknown line in $report: $line"
        }
    }
    return $pins
}

# The pins of a net with a slew or capacitance miss
proc net_misses {net} {
    set report build/flow/reports/eco_net_check.rpt
    report_check_types -max_slew -max_capacitance -violators -net $net > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+) +[0-9.]+ +[0-9.]+ +-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        } elseif {![regexp {^(|max slew|max capacitance|Pin +Limit +(Slew|Cap) +Slack|-+)$} $line]} {
            error "eco: unknown line in $report: $line"
        }
    }
    return $pins
}

# The next larger drives of a standard cell's family, smallest first
proc larger_drives {cell} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $cell -> family drive]} {
        return {}
    }
    set sizes [dict create]
    foreach lib_cell [get_lib_cells */${family}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && $size > $drive
                && ![get_property $lib_cell dont_use]} {
            dict set sizes $size $name
        }
    }
    return [lmap size [lsort -integer [dict keys $sizes]] {dict get $sizes $size}]
}

proc closing_repair {inputs} {
    # Buffer the chosen SRAM inputs at their pins
    set buffered_inputs 0
    foreach iterm $inputs {
        insert_buffer -buffer_cell $::closing_input_buffer -load_pins [sta_pin $iterm] \
            -location [iterm_location $iterm] -buffer_name sram_input_buffer -net_name sram_input
        incr buffered_inputs
    }
    # Buffer the SRAM outputs near their limit at their pins, on the first corner (slow)
    set buffered_outputs 0
    set done [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [sta_pin $iterm]
            set net [get_nets -of_objects $pin]
            set load [sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::cmd_scene] max]]
            if {$load > $::closing_sram_output_cap_pf} {
                insert_buffer -buffer_cell $::closing_output_buffer -net $net \
                    -location [iterm_location $iterm] -buffer_name sram_output_buffer -net_name sram_output
                dict set done [get_full_name $net] 1
                incr buffered_outputs
            }
        }
    }
    # Buffer the other SRAM outputs over their limits at their pins, and size up other drivers
    set resized 0
    set split 0
    set left {}
    foreach name [electrical_misses build/flow/reports/eco_electrical_start.rpt] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            error "eco: cannot find $name, named by build/flow/reports/eco_electrical_start.rpt"
        }
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[dict exists $done $net_name]} {
            continue
        }
        dict set done $net_name 1
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            lappend left $net_name
            continue
        }
        set inst [get_cells -of_objects $driver]
        set cell [get_property $inst ref_name]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] getType] eq "BLOCK"} {
            insert_buffer -buffer_cell $::closing_output_buffer -net $net \
                -location [iterm_location [sta::sta_to_db_pin $driver]] -buffer_name sram_output_buffer \
                -net_name sram_output
            incr buffered_outputs
            continue
        }
        set mended 0
        foreach larger [larger_drives $cell] {
            if {![replace_cell $inst $larger]} {
                continue
            }
            if {![llength [net_misses $net]]} {
                set mended 1
                break
            }
        }
        if {$mended} {
            incr resized
            continue
        }
        # With its largest drive the net still misses (on flow-5 a buf_16 on a long route whose far
        # loads slewed, and a nor2_8 over its capacitance limit). Loads with a miss get a buffer at
        # their middle; a driver with one gets a buffer beside it, which takes the whole route.
        # The buffer for loads goes halfway between the driver and their middle, which halves the
        # route that each side drives: at the loads' middle (flow-5's fourth round) its own input
        # slewed to 1.72 ns at the end of the long route.
        set loads [lsearch -all -inline -not -exact [net_misses $net] [get_full_name $driver]]
        if {[llength $loads]} {
            set pins [lmap load $loads {get_pins $load}]
            set xs [lmap pin $pins {lindex [iterm_location [sta::sta_to_db_pin $pin]] 0}]
            set ys [lmap pin $pins {lindex [iterm_location [sta::sta_to_db_pin $pin]] 1}]
            set source [iterm_location [sta::sta_to_db_pin $driver]]
            insert_buffer -buffer_cell $::closing_split_buffer -load_pins $pins \
                -location [list [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + [lindex $source 0]) / 2}] \
                [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + [lindex $source 1]) / 2}]] \
                -buffer_name load_split_buffer -net_name load_split
        } else {
            insert_buffer -buffer_cell $::closing_split_buffer -net $net \
                -location [iterm_location [sta::sta_to_db_pin $driver]] -buffer_name driver_split_buffer \
                -net_name driver_split
        }
        incr split
        if {[llength [net_misses $net]]} {
            lappend left $net_name
        }
    }
    set named [expr {[llength $left] ? " ([join $left {, }])" : ""}]
    puts "eco: $buffered_inputs SRAM inputs and $buffered_outputs SRAM outputs buffered at their pins,\
        $resized drivers sized up, $split nets split by a buffer, [llength $left] nets left$named"
    repair_slack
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

# Legalize with the tie cells' padding
# flow-9's route stage put diodes beside tie cells without it, which check_placement then refused.
# Cells moved here count as changed, so their nets are routed again.
detailed_placement
set closing [expr {$round > 2}]
if {$antennas && !$closing} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [expr {$round == 1 ? 10 : 30}]
    check_placement -verbose
}
set sram_inputs {}
set sram_input_nets {}
if {$closing} {
    set violations [antenna_violations build/flow/reports/eco_antennas_start_$round.rpt $antennas]
    set sram_inputs [sram_inputs_to_buffer $violations]
    set sram_input_nets [remove_diodes $sram_inputs]
    place_diodes $violations $round
}
extract_corners before_$round
if {$round == 1} {
    report_stage eco_before 0 0
}
global_route -start_incremental

# Balance the clock leaves on the first round's extraction
# The global-route stage set the pads on global routes, which placed some branches 0.3 ns early or
# 0.15 ns late once routed on flow-9. Pads on held clock nets are left as they are. The second pass
# corrects for the load that the first one's pads took off or put on their branches; new pad nets
# are timed on wire-load estimates until the next extraction.
set rebalance_nets {}
if {$round == 1} {
    source flow/scripts/rebalance.tcl
    set leaves [rebalance_leaves]
    rebalance_measure_pad $leaves
    set target [rebalance_target $leaves]
    foreach pass {1 2} {
        lassign [rebalance_apply $leaves $target 1] added removed skipped
        set after [rebalance_leaves]
        puts [format "balance: pass %d on the extracted routes, leaves from %.3f to %.3f ns toward %.3f ns,\
            %d pads added, %d taken off, %d leaves on held nets left, now %.3f to %.3f ns" $pass \
            [lindex $leaves 0 1] [lindex $leaves end 1] $target $added $removed $skipped \
            [lindex $after 0 1] [lindex $after end 1]]
        set leaves $after
    }
}

if {$closing} {
    closing_repair $sram_inputs
} else {
    repair_round
}
set figures [route_changes $round $before [concat $opens_in $sram_input_nets $rebalance_nets]]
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
