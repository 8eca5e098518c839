# Revision B layout change
#
# The netlist edit is made and proved before this script runs: eco/revision_b/edit.tcl writes
# the edited database and eco/revision_b/prove.py proves its netlist equal to revision B's
# synthesized netlist and patched RTL (make eco_proof, which make eco_layout depends on).
# This script only places the added cells and routes the changed nets of that database.

source flow/libraries.tcl
set edited_db build/eco/revision_b_proof/patch/eco_edit.odb
if {[info exists ::env(ECO_EDITED_DB)]} {
    set edited_db $::env(ECO_EDITED_DB)
}
set work build/eco/revision_b/layout
file mkdir $work
# Session 0 places the edit's cells and routes the changed nets. A session that leaves nets over
# the antenna ratio writes its database as routed.odb and names the next antenna session; make
# runs that session (ECO_ANTENNA_SESSION=1, 2, 3) on routed.odb.
# Session 0 ends by naming the timing session, which repairs the edit's paths on an extraction of
# its routes (ECO_TIMING_SESSION=1).
set antenna_session 0
if {[info exists ::env(ECO_ANTENNA_SESSION)]} {
    set antenna_session $::env(ECO_ANTENNA_SESSION)
}
set timing_session 0
if {[info exists ::env(ECO_TIMING_SESSION)]} {
    set timing_session $::env(ECO_TIMING_SESSION)
}
set nets_file [file rootname $edited_db].nets
if {$antenna_session > 0 || $timing_session} {
    set edited_db $work/routed.odb
}
read_db $edited_db
set ::clock_tree_built 1
source flow/timing_setup.tcl
set block [ord::get_db_block]

# Route with the detailed router, and name a net whose pin has no access point
# A pin that loses its access point stops the router (DRT-1231): its net is named in the session's
# file, and make runs the session again with that net's wire destroyed too.
proc route_named {report access_file} {
    set block [ord::get_db_block]
    set ::eco_route_report $report
    set ::eco_route_output ""
    if {[catch {tee -variable ::eco_route_output [list detailed_route -output_drc $::eco_route_report -verbose 1]} message]} {
        if {[regexp {Pin (\S+) does not have access point} "$::eco_route_output $message" -> pin_name]} {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 $slash-1]]
            if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name $slash+1 end]]] eq "NULL"
                    || [set net [$iterm getNet]] eq "NULL"} {
                error "eco: no net on $pin_name, which has no access point"
            }
            set handle [open $access_file a]
            puts $handle [$net getName]
            close $handle
            puts "eco: $pin_name has no access point, [$net getName] named for the next session"
        }
        error $message
    }
    return [drt::detailed_route_num_drvs]
}

# Read the nets named in a session's access file
proc access_nets {access_file} {
    set block [ord::get_db_block]
    set nets {}
    if {[file exists $access_file]} {
        set handle [open $access_file]
        foreach name [split [string trim [read $handle]] \n] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name, named in $access_file"
            }
            lappend nets $net
        }
        close $handle
    }
    return $nets
}

# End the session: hand the routes to the next antenna session, or write the final views
# At most three antenna sessions follow the first; a net still over the ratio after the third
# stops the layout.
proc end_session {work session antennas} {
    if {$antennas} {
        if {$session >= 3} {
            error "eco: $antennas antenna violations after antenna session $session"
        }
        write_db $work/routed.odb
        puts "eco: $antennas antenna violations, routes written to $work/routed.odb,\
            diodes in antenna session [expr {$session + 1}] next"
        return
    }
    write_outputs $work
}

proc write_outputs {work} {
    set block [ord::get_db_block]
    write_db $work/11_final.odb
    puts "eco: written $work/11_final.odb"

    # Write the netlist, the DEF and the parasitics
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
                || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_def $work/11_final.def
    write_verilog -remove_cells $physical $work/11_final.v
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $work/11_final_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $work/11_final_$corner.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    puts "eco: written $work/11_final.def, .v and the parasitics"

    # Stream the GDS with the base run's KLayout technology
    set cell_gds [list $::env(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds]
    exec klayout -zz -rd design_name=[$block getName] -rd in_def=$work/11_final.def -rd in_files=[join $cell_gds] \
        -rd seal_file= -rd out_file=$work/11_final.gds -rd tech_file=build/flow/klayout.lyt -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $work/gds.log
    puts "eco: written $work/11_final.gds"
}

proc grid_span {lines low high} {
    set from [lindex $lines 0]
    set to [lindex $lines end]
    foreach line $lines {
        if {$line <= $low} {
            set from $line
        }
    }
    foreach line [lreverse $lines] {
        if {$line > $high} {
            set to $line
        }
    }
    return [list $from $to]
}

# Give guides on met1 and met2 over their pins' global-route cells to routed-again nets without any
proc guide_unguided {changed} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    lappend grid_x [$die xMax]
    lappend grid_y [$die yMax]
    set tech [[ord::get_db] getTech]
    set guided 0
    foreach net $changed {
        if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        lassign [grid_span $grid_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x0 x1
        lassign [grid_span $grid_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y0 y1
        foreach name {met1 met2} {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr guided
    }
    return $guided
}


# The cells that the layout added: the edit's cells, and those named in the session's added-cell file
set ::added_cells [dict create]
proc is_added {name} {
    return [expr {[string match eco_b_* $name] || [dict exists $::added_cells $name]}]
}

# Repair the nets that added cells drive, for slew and capacitance, then setup on every path
# placed holds each cell's master and place before the repair. Every net that no added cell drives
# is held while repair_design runs. Setup is repaired by sizing, buffering and cloning, base cells
# included, but no buffer is removed, since a removed base cell counts in the frozen check as a
# moved one. A base cell keeps its place: one whose new master overlaps a base neighbour is given
# its old master back (on flow-10 a sized base cell that no longer fitted was moved by the
# legalizer, which sign-off's frozen check counted). The base cells stay free while nets are
# buffered, since a buffer cannot go in front of a dont_touch load (RSZ-3006).
proc repair_edit {placed} {
    set block [ord::get_db_block]
    set held_nets {}
    set edit_nets 0
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_added [[$iterm getInst] getName]]} {
                set driven 1
            }
        }
        if {$driven} {
            incr edit_nets
        } else {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "eco: $edit_nets nets driven by the edit's cells open to repair, [llength $held_nets] nets held"
    # The base cells stay free while the edit's nets are buffered: a buffer cannot go in front of a
    # dont_touch load (RSZ-3006 on flow-12's base, at u_scheduler/_21102_). With every other net held,
    # repair_design sizes and buffers only the nets that the edit's cells drive.
    # Setup is then repaired with every move: sizing, buffering and cloning, on base cells too. With the
    # edit's cells alone sized (base cells held), flow-12's base read -1.922 ns on these estimates
    # after repair, on the paths from pend through the new first grant to the ahead and
    # cross_distance registers; with base cells free it read +0.069 ns, having sized six scheduler
    # cells (four pend registers among them) and added nine buffers. A base cell keeps its place: one
    # whose new master overlaps a base neighbour is given its old master back (on flow-10 a sized base
    # cell that no longer fitted was moved by the legalizer, which sign-off's frozen check counted).
    repair_design
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    # No buffer is removed, since a removed base cell counts in the frozen check as a moved one.
    repair_timing -setup -setup_margin 0.1 -max_passes 200 -skip_buffer_removal
    set kept 0
    set reverted 0
    dict for {name state} $placed {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [is_added $name] || [[$inst getMaster] getName] eq [lindex $state 0]} {
            continue
        }
        set box [$inst getBBox]
        set overlap 0
        foreach other [$block getInsts] {
            if {$other eq $inst || [is_added [$other getName]] || ![dict exists $placed [$other getName]]} {
                continue
            }
            set obox [$other getBBox]
            if {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]
                    && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
                set overlap 1
                break
            }
        }
        if {$overlap} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $state 0]]
            incr reverted
        } else {
            incr kept
        }
    }
    puts "eco: base cells sized in place $kept, given their old master back $reverted"
}

# Mend the antenna ratio on routes written by the session before
# On flow-10 one of the edit's rerouted nets, u_scheduler/_03758_, read 661 against 400 on met3. On
# flow-12 the first session left three nets over the ratio; diodes placed in that same session,
# whose global route had ended with congestion, were refused by its second detailed route
# (DRT-0352, input route guides are congested). The diodes are therefore placed in a session of
# their own on the written routes: repair_antennas places them and routes their nets globally, and
# the wires of those nets and of the trunk and hub nets are destroyed and routed again.
if {$antenna_session > 0} {
    set antennas [check_antennas -report_file $work/antennas_start_$antenna_session.rpt]
    puts "eco: antenna session $antenna_session, $antennas antenna violations on the routes it starts from"
    if {$antennas == 0} {
        error "eco: antenna session $antenna_session named, but no net is over the ratio"
    }
    # No placement padding is set here: with the tie cells' padding of the base's ECO rounds,
    # check_placement refused 30 tie cells that the base had placed (DPL-0033 on flow-12's routes).
    remove_fillers
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    check_placement -verbose
    # The nets of the diodes, and of any cell that the diodes' legalization moved, are routed again
    set diode_nets [dict create]
    set diodes 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr diodes
        } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr moved
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set diode_nets [$net getName] $net
            }
        }
    }
    set access_file $work/access_nets_$antenna_session.txt
    foreach net [access_nets $access_file] {
        dict set diode_nets [$net getName] $net
    }
    # The trunk and hub nets are routed again too, as in the first session and in every round of the
    # base's ECO, whose sessions start the same way. On flow-12 the first
    # antenna session routed only the diode nets; the detailed router ripped up and rerouted hub
    # nets around them, which left five hub nets over the ratio, and the second session found 30
    # trunk and hub nets whose guides no longer reached their pins and stopped with open hub nets
    # (DRT-0206).
    set clock_nets 0
    foreach net [$block getNets] {
        if {[regexp {^clock_(trunk|hub)_} [$net getName]] && ![dict exists $diode_nets [$net getName]]} {
            dict set diode_nets [$net getName] $net
            incr clock_nets
        }
    }
    puts "eco: antenna session $antenna_session, $diodes diodes added, $moved cells moved,\
        [dict size $diode_nets] nets to route again ($clock_nets trunk and hub nets among them)"
    # No incremental global route is run here. In a fresh session after repair_antennas, which
    # routes the diode nets globally itself, the incremental route wrote guides for every net
    # again beside the old ones (1,426,228 guides before it and 2,097,457 after, on flow-12's
    # routes), and the detailed router then found trunk and hub pins outside their guides. The
    # nets keep their guides, and the detailed router routes them within those.
    foreach net [dict values $diode_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set guided [guide_unguided [dict values $diode_nets]]
    puts "eco: antenna session $antenna_session, $guided nets without guides given guides over their cells"
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    set violations [route_named $work/route_drc_antenna_$antenna_session.rpt $access_file]
    set antennas [check_antennas -report_file $work/antennas.rpt]
    puts "eco: antenna session $antenna_session, $violations router violations, $antennas antenna violations"
    end_session $work $antenna_session $antennas
    exit
}

# Find the edit's cells and the nets to reroute
# edit.tcl names its cells eco_b_* and lists the nets that it made or changed beside the database.
set added {}
foreach inst [$block getInsts] {
    if {[string match eco_b_* [$inst getName]]} {
        lappend added $inst
    }
}
if {[llength $added] == 0} {
    error "eco: no eco_b_ cell in $edited_db"
}
set changed {}
set handle [open $nets_file]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in $edited_db"
    }
    lappend changed $net
}
close $handle
puts "eco: [llength $added] added cells, [llength $changed] changed nets"

# Record each cell's master and place
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# Legalize the cells that are not as recorded, with every other cell locked
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Repair the edit's paths on an extraction of the routes
# On flow-12's base, session 0's repair on placement estimates read +0.278 ns of setup at ss, and
# the same paths read -2.727 ns once routed and extracted: the edit's nets run long through the
# scheduler's crowded area (eco_b_patch_36, a nand2_1 with three loads, drove 89 fF and slewed
# 1.455 ns). This session extracts the routes written by session 0 with the kit's rules, repairs
# the nets that the layout's added cells drive and then setup, as session 0 did, legalizes the
# changed cells with every other cell locked, and routes their nets and the trunk and hub nets
# again in detail within their guides (new nets get guides over their pins' cells).
if {$timing_session} {
    set handle [open $work/added_cells.txt]
    foreach name [split [string trim [read $handle]] \n] {
        dict set ::added_cells $name 1
    }
    close $handle
    # As in session 0, the incremental global route starts before any cell changes and ends after
    # the changed nets' wires are destroyed, so that every net whose pins the repair changed gets
    # new guides: on flow-12's base, a net split by a repair buffer kept its old guides, which
    # missed a load's pin, and the detailed router left it open (DRT-0206 on u_scheduler/net516).
    remove_fillers
    global_route -start_incremental
    # The routes are extracted by an OpenROAD of its own, since extract_parasitics rewrites the wires
    # that it reads: in this session's first run on flow-12's base the detailed router then stopped
    # on 143 non-orthogonal wires of untouched nets (DRT-1010).
    set handle [open $work/timing_extract.tcl w]
    puts $handle "source flow/libraries.tcl"
    puts $handle "read_db $work/routed.odb"
    puts $handle "define_process_corner -ext_model_index 0 X"
    foreach {corner rules} {slow max fast min} {
        puts $handle "extract_parasitics -ext_model_file \$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre"
        puts $handle "write_spef $work/timing_$corner.spef"
    }
    close $handle
    file delete $work/timing_slow.spef $work/timing_fast.spef
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $work/timing_extract.tcl >& $work/timing_extract.log
    foreach corner {slow fast} {
        read_spef -corner $corner $work/timing_$corner.spef
    }
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    puts [format "eco: timing session, on the extracted routes, setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
        [sta::time_sta_ui [sta::worst_slack_scene slow max]] [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
    set before [cell_states]
    repair_edit $before
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set setup_after [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    puts [format "eco: timing session, after repair, setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
        $setup_after [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
    legalize_changed $before
    set reroute [dict create]
    set new_cells 0
    set resized 0
    set moved 0
    set handle [open $work/added_cells.txt a]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr new_cells
            puts $handle $name
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            incr moved
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set reroute [$net getName] $net
            }
        }
    }
    close $handle
    puts "eco: timing session, $new_cells cells added, $resized resized, $moved moved, [dict size $reroute] nets to route again"
    set access_file $work/access_nets_t$timing_session.txt
    if {[dict size $reroute]} {
        foreach net [$block getNets] {
            if {[regexp {^clock_(trunk|hub)_} [$net getName]]} {
                dict set reroute [$net getName] $net
            }
        }
    }
    foreach net [access_nets $access_file] {
        dict set reroute [$net getName] $net
    }
    foreach net [dict values $reroute] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    set guided [guide_unguided [dict values $reroute]]
    puts "eco: timing session, $guided nets without guides after the incremental global route given guides over their cells"
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    set violations 0
    if {[dict size $reroute]} {
        set violations [route_named $work/route_drc_timing_$timing_session.rpt $access_file]
    }
    set antennas [check_antennas -report_file $work/antennas.rpt]
    puts "eco: timing session $timing_session, $violations router violations, $antennas antenna violations"
    # Another timing session follows, on the new routes, while the repair left setup short, at most
    # three in all: on flow-12's base the first read -2.734 ns before its repair and -0.683 ns after.
    if {$setup_after < 0 && $timing_session < 3 && [dict size $reroute]} {
        write_db $work/routed.odb
        puts "eco: routes written to $work/routed.odb, timing session next"
        exit
    }
    end_session $work 0 $antennas
    exit
}

# Place the new cells without moving any other
# Fill is taken out first. The base left the scheduler's area without decap for this change. The
# incremental global route starts ahead of the placement: it routes only the nets that change in
# its session, and on flow-10 the edit's 70 new nets, made in the edit's own session and placed
# before it started, were left without guides and open.
remove_fillers
global_route -start_incremental
set base [cell_states]
foreach inst $added {
    dict unset base [$inst getName]
}
legalize_changed $base
set placed [cell_states]

# Repair hold on the base's extraction, with the scan inputs free
# Unchanged nets keep the base's parasitics. A net that the edit cut or made is not timed rightly
# on them: its driver is not in the base's network, so it sees almost no load.
# Hold is repaired to sign-off's bar, with no margin: the base stands at +0.002 ns at ff on four
# transform registers behind the clone that the clock_fix stage moved (flow-12), and a margin of
# 0.05 ns put five buffers beside them, in the transform region, where the legalizer found no
# room for them (DPL-0036). The edit's own paths are repaired all the same.
set base_flow build/flow
if {[info exists ::env(ECO_BASE_FLOW)]} {
    set base_flow $::env(ECO_BASE_FLOW)
}
foreach corner {slow fast} {
    read_spef -corner $corner $base_flow/11_final_$corner.spef
}
puts [format "eco: on the base's extraction, setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]] [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
repair_timing -hold -hold_margin 0.0
puts [format "eco: after the hold repair, hold %.3f ns at the fast corner" \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]]]

# Repair the edit's nets for slew, capacitance and setup on placement estimates
# On flow-12 the edit's cells were sized on the base's extraction alone: the layout read +0.091 ns
# of setup, while sign-off on the routed result read -5.6 ns, with 112 pins over the slew limit and
# 16 over the capacitance limit at ss (eco_b_patch_71, an o21ai_4, drove 296 fF against 137 fF),
# since the cut nets' new drivers had seen almost no load. Every net is therefore estimated from
# the placement here. Buffers count against the 300-cell allowance.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts [format "eco: on placement estimates, before repair, setup %.3f ns at the slow corner" \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
repair_edit $placed
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
puts [format "eco: on placement estimates, after repair, setup %.3f ns at the slow corner" \
    [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
legalize_changed $placed

# Collect the nets of every new, resized or moved cell
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
            && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed $net] < 0} {
            lappend changed $net
        }
    }
}
set resized 0
set moved 0
dict for {name state} $base {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex $state 0]} {
        incr resized
    } elseif {[$inst getLocation] ne [lindex $state 1]} {
        incr moved
    }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $base]}]
puts "eco: [llength $added] edit cells, $new_cells cells added in all, $resized resized, $moved moved,\
    [llength $changed] nets to route"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# Route the changed nets, the clock trunk and hub nets, and any net named for a pin without access
# Their old wires are destroyed, and the incremental global route and the detailed router reroute
# them. The router rips up the trunk and hub nets wherever it works and leaves some open, as in the
# base's ECO rounds, so they are routed again here too. A pin that loses its access point stops the
# router (DRT-1231): its net is named in a file, and make runs this script again with that net's
# wire destroyed too.
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|hub)_} [$net getName]] && [lsearch -exact $changed $net] < 0} {
        lappend changed $net
    }
}
set access_file $work/access_nets_0.txt
foreach net [access_nets $access_file] {
    if {[lsearch -exact $changed $net] < 0} {
        lappend changed $net
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion

# Give guides to the changed nets that the incremental route left without any
# On flow-10's edited database 14 two-pin nets between neighbouring new cells, each inside one
# global-route cell, came out of the incremental route with neither guide nor wire, while the
# full route gives such local nets a guide of their own. Each gets guides on met1 and met2 over the
# global-route cells that its pins span, which is what the detailed router needs.
set guided [guide_unguided $changed]
puts "eco: $guided changed nets without guides after the incremental global route given guides over their cells"

set violations [route_named $work/route_drc.rpt $access_file]
set antennas [check_antennas -report_file $work/antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
set handle [open $work/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} {
        puts $handle [$inst getName]
    }
}
close $handle
# The timing session runs only when ECO_TIMING_REPAIR is 1. On flow-12's base it made setup worse:
# -2.734 ns on session 0's extracted routes, -0.683 ns after its repair, -6.372 ns once the
# changed nets were routed again, and a second timing session stopped in repair_design
# (RSZ-0074, no tree from the global routes for u_scheduler/pend[1]). Without it the layout ends
# as session 0 and the antenna sessions leave it, the best routed figure so far (-2.727 ns).
if {[info exists ::env(ECO_TIMING_REPAIR)] && $::env(ECO_TIMING_REPAIR) eq "1"} {
    write_db $work/routed.odb
    puts "eco: routes written to $work/routed.odb, timing session next"
} else {
    end_session $work 0 $antennas
}
