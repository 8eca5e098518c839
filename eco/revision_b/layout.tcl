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
if {[info exists ::env(ECO_WORK)]} {
    set work $::env(ECO_WORK)
}
file mkdir $work
# Session 0 places the edit's cells and routes the changed nets. A session that leaves nets over
# the antenna ratio writes its database as routed.odb and names the next antenna session; make
# runs that session (ECO_ANTENNA_SESSION=1, 2, ...) on routed.odb.
# A session whose routes are within the antenna ratio names a sizing session (ECO_SIZING_SESSION=1,
# 2, ...), which extracts the routes, ends the layout if timing is met on them, and otherwise sizes
# the edit's paths and routes the changed nets again. At most five antenna sessions run.
set antenna_session 0
if {[info exists ::env(ECO_ANTENNA_SESSION)]} {
    set antenna_session $::env(ECO_ANTENNA_SESSION)
}
set sizing_session 0
if {[info exists ::env(ECO_SIZING_SESSION)]} {
    set sizing_session $::env(ECO_SIZING_SESSION)
}
if {$antenna_session > 0 && $sizing_session > 0} {
    error "eco: an antenna session and a sizing session named at once"
}
if {$antenna_session > 5} {
    error "eco: antenna session $antenna_session named; nets are still over the ratio after five"
}
set nets_file [file rootname $edited_db].nets
if {$antenna_session > 0 || $sizing_session} {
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

# End a session that changed routes: hand them to the next session
# Routes over the antenna ratio go to an antenna session; routes within it go to a sizing session,
# which extracts them and ends the layout where timing is met on them.
proc end_session {work antennas} {
    write_db $work/routed.odb
    if {$antennas} {
        puts "eco: $antennas antenna violations, routes written to $work/routed.odb, diodes in antenna session next"
    } else {
        puts "eco: routes written to $work/routed.odb, sizing session next"
    }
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
# padding free sites are kept on each side of a cell that the layout adds. Session 0 keeps two: on
# flow-15's base the edit's cells, placed without them, stood 62 of 98 in an 80 by 70 um box of
# the scheduler at 70% cell density, and session 0's detailed route held 8 or 9 met1 and met2
# violations from its 33rd iteration to its 46th; all 156 left after its 11th lay within 40 by
# 30 um of that box. With two it ended with none. The other sessions keep none: in flow-15's first
# sizing session a repair buffer with two found no place within 300 um (DPL-0036). A base cell
# gets no padding, since a resized base cell that no longer fits is given its old master back
# rather than moved.
proc legalize_changed {before {padding 0}} {
    set locked {}
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER} && ![[$inst getMaster] isBlock]
                && (![dict exists $before $name] || [is_added $name])} {
            if {$padding > 0} {
                dpl::set_padding_inst $inst $padding $padding
                lappend padded $inst
            }
        }
    }
    # A repair buffer can be put inside a macro's outline, beside the macro's pin, farther from any
    # row than the placer reaches: flow-14's first sizing session stopped with DPL-0036 on one
    # (rebuffer4152), at the default reach and again at 100 um. Each cell to be placed whose
    # origin lies in a macro or outside the core is first moved to the centre of the other cells
    # on its nets, and a placement that still fails runs again with a reach of 300 um.
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set core [$block getCoreArea]
    set shifted 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set outside [expr {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]}]
        foreach box $macros {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set outside 1
            }
        }
        if {!$outside} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
                    lassign [$cell getLocation] cx cy
                    lappend xs $cx
                    lappend ys $cy
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            incr shifted
        }
    }
    if {$shifted} {
        puts "eco: $shifted cells in a macro or outside the core moved to the centre of their nets' cells before placement"
    }
    if {[catch {detailed_placement} message]} {
        puts "eco: detailed placement failed ($message); placed again with a reach of 300 um"
        detailed_placement -max_displacement 300
    }
    foreach inst $padded {
        dpl::set_padding_inst $inst 0 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Give each routed-again net guides from every pin that lies outside them to its nearest guide
# A resized or legalized cell's pins can leave the global-route cells that its nets' guides cover.
# Each such pin gets guides on met1 to met3 over the global-route cells between the pin and the
# nearest point of the net's guides, so that the net's guides reach every pin again.
proc guide_pins {nets} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    lappend grid_x [$die xMax]
    lappend grid_y [$die yMax]
    set tech [[ord::get_db] getTech]
    set patched 0
    foreach net $nets {
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {![llength $boxes]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set nearest ""
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set px [expr {min(max($cx, $x0), $x1)}]
                set py [expr {min(max($cy, $y0), $y1)}]
                set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $px $py]
                }
            }
            lassign $nearest distance px py
            if {$distance == 0} {
                continue
            }
            lassign [grid_span $grid_x [expr {min($cx, $px)}] [expr {max($cx, $px)}]] x0 x1
            lassign [grid_span $grid_y [expr {min($cy, $py)}] [expr {max($cy, $py)}]] y0 y1
            foreach name {met1 met2 met3} {
                set layer [$tech findLayer $name]
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
            }
            lappend boxes [list $x0 $y0 $x1 $y1]
            incr patched
        }
    }
    return $patched
}

# Index the placed cells by row, for the overlap test of a resized cell
proc row_index {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y 2720} {
            dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
        }
    }
    return $rows
}

# Give each resized base cell that overlaps a base neighbour its old master back, and hold it
# A base cell keeps its place: on flow-10 a sized base cell that no longer fitted was moved by the
# legalizer, which sign-off's frozen check counted.
proc revert_overlaps {before rows} {
    set block [ord::get_db_block]
    set reverted {}
    set kept 0
    dict for {name state} $before {
        if {[is_added $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $state 0]} {
            continue
        }
        set box [$inst getBBox]
        set overlap 0
        for {set y [$box yMin]} {$y < [$box yMax] && !$overlap} {incr y 2720} {
            if {![dict exists $rows $y]} {
                continue
            }
            foreach entry [dict get $rows $y] {
                lassign $entry x0 x1 other
                if {$other ne $inst && $x0 < [$box xMax] && [$box xMin] < $x1
                        && ![is_added [$other getName]]} {
                    set overlap 1
                    break
                }
            }
        }
        if {$overlap} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $state 0]]
            $inst setDoNotTouch 1
            lappend reverted $inst
        } else {
            incr kept
        }
    }
    return [list $kept $reverted]
}

# Time the nets that a repair made or split on placement estimates, and every other net on the
# extraction
# A net that a repair buffer splits off gets no parasitics from the extraction, and the resizer
# times it with no wire at all: in flow-13's revision B routes a wire buffer that repair_design put
# in front of six antenna diodes read clean in two sizing sessions and slewed 1.86 ns at 98 fF once
# routed. The net that it was split from keeps the extracted values of the whole net, which then
# counts its wire twice: with those values read again over placement estimates, each round of
# flow-14's first sizing session started worse than the last ended (-0.472, -0.764 and -1.091 ns)
# and added 11, 21 and 20 buffers. Every net is therefore estimated from the placement, and the
# extraction is read again over it without the nets that touch a cell added in this session
# (eco/revision_b/filter_spef.py); the others take their extracted values back.
proc time_new_nets {work before} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set names [$net getName] 1
            }
        }
    }
    set handle [open $work/sizing_split_nets.txt w]
    puts $handle [join [dict keys $names] \n]
    close $handle
    estimate_parasitics -placement
    foreach corner {slow fast} {
        exec python3 eco/revision_b/filter_spef.py $work/sizing_$corner.spef $work/sizing_split_nets.txt \
            $work/sizing_kept_$corner.spef
        read_spef -corner $corner $work/sizing_kept_$corner.spef
    }
    puts "eco: [dict size $names] nets of added cells timed on placement estimates"
}

# Count the pins over the slew or capacitance limit, from a report of the violators
proc electrical_violations {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set count [regexp -all {\(VIOLATED\)} [read $handle]]
    close $handle
    return $count
}

# Load the ECO rounds' readers of a check_antennas report from flow/scripts/eco_round.tcl
# Only their proc commands are evaluated, as tests/eco/check_report_readers.tcl does, which shows
# antenna_violations stopping on an unknown line, a violation before any pin, a missing, empty or
# cut report, and a count that differs from check_antennas'.
proc load_eco_round_procs {names} {
    set channel [open flow/scripts/eco_round.tcl]
    set text [read $channel]
    close $channel
    set chunk ""
    foreach line [split $text "\n"] {
        append chunk $line "\n"
        if {[info complete $chunk]} {
            if {[regexp {^proc (\S+) } $chunk -> name] && $name in $names} {
                uplevel #0 $chunk
            }
            set chunk ""
        }
    }
    foreach name $names {
        if {[info procs $name] eq ""} {
            error "eco: no proc $name in flow/scripts/eco_round.tcl"
        }
    }
}

# Put a diode_2 on each standard-cell input that a check_antennas report marks over the ratio
# Each diode starts on its input's cell, for legalize_changed to place beside it; returns the count.
# An SRAM input gets none: no macro input was over the ratio in revision B's sessions so far, and
# one that is stops the session.
proc put_diodes {report antennas session} {
    load_eco_round_procs {antenna_violations report_net report_iterm}
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    if {$master eq "NULL"} {
        error "eco: no sky130_fd_sc_hd__diode_2 in the libraries"
    }
    set count 0
    dict for {net_name pins} [antenna_violations $report $antennas] {
        set net [report_net $net_name]
        foreach pin $pins {
            set iterm [report_iterm $pin]
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                error "eco: the macro input $pin is over the antenna ratio"
            }
            set diode [odb::dbInst_create $block $master eco_b_diode_${session}_$count]
            [$diode findITerm DIODE] connect $net
            lassign [$inst getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            puts "eco: antenna session $session, eco_b_diode_${session}_$count for $pin on [$net getName]"
            incr count
        }
    }
    return $count
}

# Mend the antenna ratio on routes written by the session before
# On flow-10 one of the edit's rerouted nets, u_scheduler/_03758_, read 661 against 400 on met3. On
# flow-12 the first session left three nets over the ratio; diodes placed in that same session,
# whose global route had ended with congestion, were refused by its second detailed route
# (DRT-0352, input route guides are congested). The diodes are therefore placed in a session of
# their own on the written routes: one diode_2 beside each input over the ratio, legalized with
# every other cell locked; the diode nets' guides are extended to any pin outside them, and the
# wires of those nets and of the trunk and hub nets are destroyed and routed again.
# repair_antennas placed them until flow-15, whose first antenna session stopped in it with SIGSEGV
# (RepairAntennas::setDiodeLoc, in dbInst::getBBox), the fault that the base's ECO met on flow-5
# and that its closing rounds avoid in the same way.
if {$antenna_session > 0} {
    set antennas [check_antennas -report_file $work/antennas_start_$antenna_session.rpt]
    puts "eco: antenna session $antenna_session, $antennas antenna violations on the routes it starts from"
    if {$antennas == 0} {
        error "eco: antenna session $antenna_session named, but no net is over the ratio"
    }
    # No placement padding is set here: with the tie cells' padding of the base's ECO rounds,
    # check_placement refused 30 tie cells that the base had placed (DPL-0033 on flow-12's routes).
    remove_fillers
    set cells_before [cell_states]
    set put [put_diodes $work/antennas_start_$antenna_session.rpt $antennas $antenna_session]
    puts "eco: antenna session $antenna_session, $put diodes put beside the inputs over the ratio"
    legalize_changed $cells_before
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
    # routed the diode nets globally itself, the incremental route wrote guides for every net
    # again beside the old ones (1,426,228 guides before it and 2,097,457 after, on flow-12's
    # routes), and the detailed router then found trunk and hub pins outside their guides. The
    # nets keep their guides, extended to each diode's pin, and the detailed router routes them
    # within those.
    foreach net [dict values $diode_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set patched [guide_pins [dict values $diode_nets]]
    set guided [guide_unguided [dict values $diode_nets]]
    puts "eco: antenna session $antenna_session, $patched pins outside their nets' guides joined to them,\
        $guided nets without guides given guides over their cells"
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    set violations [route_named $work/route_drc_antenna_$antenna_session.rpt $access_file]
    set antennas [check_antennas -report_file $work/antennas.rpt]
    puts "eco: antenna session $antenna_session, $violations router violations, $antennas antenna violations"
    end_session $work $antennas
    exit
}

# Size the edit's paths on an extraction of the routes, and route the changed cells' nets again
# within their guides
# On flow-12's base and in flow-13, session 0's repair on placement estimates read +0.278 ns of
# setup at ss, and sign-off read -2.727 ns on the routes: the edit's nets run long through the
# scheduler's crowded area (eco_b_patch_36, a nand2_1 with three loads, drove 89 fF and slewed
# 1.455 ns; u_scheduler/_11319_, a nor4_1 whose net the edit extended, slewed 4.5 ns at 68 fF,
# since repair_design had held every net that no added cell drives). A repair on the extraction
# that added buffers and routed the changed nets globally again read -0.683 ns and then -6.372 ns
# once routed (flow-13, try 7): the incremental global route sent the new nets round the crowded
# area. This session therefore keeps every route's course. It extracts the routes of the session
# before with the kit's rules, repairs slew and capacitance on the changed nets and on the nets of
# the added cells, and then setup by sizing alone, base cells included; a resized base cell that
# overlaps a base neighbour gets its old master back and is held, and the repair runs again, at
# most four rounds. Hold is then repaired without margin. The changed cells are legalized with
# every other cell locked, and their nets, with the trunk and hub nets, are routed again in detail
# within their old guides, which are extended to any pin outside them. On flow-13's revision B
# routes, the repair read +0.223 ns on the extraction (71 cells sized, 1 buffer added).
# A sizing session starts by extracting the routes and ends the layout where setup and the
# electrical limits are met on them; after four repairs it ends the layout with the figure that
# it reads, which sign-off then judges.
if {$sizing_session} {
    set handle [open $work/added_cells.txt]
    foreach name [split [string trim [read $handle]] \n] {
        dict set ::added_cells $name 1
    }
    close $handle
    # The routes are extracted by an OpenROAD of its own, since extract_parasitics rewrites the wires
    # that it reads: in flow-13's timing session on flow-12's base the detailed router then stopped
    # on 143 non-orthogonal wires of untouched nets (DRT-1010).
    set handle [open $work/sizing_extract.tcl w]
    puts $handle "source flow/libraries.tcl"
    puts $handle "read_db $work/routed.odb"
    puts $handle "define_process_corner -ext_model_index 0 X"
    foreach {corner rules} {slow max fast min} {
        puts $handle "extract_parasitics -ext_model_file \$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre"
        puts $handle "write_spef $work/sizing_$corner.spef"
    }
    close $handle
    file delete $work/sizing_slow.spef $work/sizing_fast.spef
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $work/sizing_extract.tcl >& $work/sizing_extract_$sizing_session.log
    foreach corner {slow fast} {
        read_spef -corner $corner $work/sizing_$corner.spef
    }
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set electrical [electrical_violations $work/electrical_start_$sizing_session.rpt]
    # Hold is read with the scan inputs free, which times the shift paths too
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 3 \
        > $work/setup_start_$sizing_session.rpt
    puts [format "eco: sizing session %d, on the extracted routes, setup %.3f ns at the slow corner, hold %.3f ns at the fast corner (scan inputs free), %d pins over the slew or capacitance limit" \
        $sizing_session $setup $hold $electrical]
    if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
        puts "eco: sizing session $sizing_session, setup, hold and the electrical limits met on the extracted routes"
        write_outputs $work
        exit
    }
    if {$sizing_session > 4} {
        puts "eco: sizing session $sizing_session, still short after four repairs; the layout ends with these figures"
        write_outputs $work
        exit
    }
    remove_fillers
    set before [cell_states]
    # The nets that the edit changed or made, and every net of an added cell, are open to
    # repair_design; every other net is held while it runs.
    set open_nets [dict create]
    set handle [open $nets_file]
    foreach name [split [string trim [read $handle]] \n] {
        dict set open_nets $name 1
    }
    close $handle
    foreach inst [$block getInsts] {
        if {[is_added [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set open_nets [$net getName] 1
                }
            }
        }
    }
    # A sizing session that stops with a segmentation fault is run again by make with
    # ECO_SIZING_GLOBAL_ROUTE=1, which starts the incremental global route before the repair and
    # never ends it. On routes written by an earlier sizing session, repair_timing once stopped in
    # the global router's callback (GlobalRouter::addDirtyNet, from swapMaster), in four variants
    # tried on that database, and ran through with the incremental route started; the repair then
    # estimates the nets that it changes from their guides, and no net is routed globally again.
    if {[info exists ::env(ECO_SIZING_GLOBAL_ROUTE)] && $::env(ECO_SIZING_GLOBAL_ROUTE) eq "1"} {
        puts "eco: sizing session $sizing_session, incremental global route started before the repair"
        global_route -start_incremental
    }
    set rows [row_index]
    set held_cells {}
    # Round 1 sizes only. Later rounds buffer as well, with the base cells that did not fit held:
    # on flow-13's revision B routes, sizing alone read -0.596 ns once the base cells that no longer
    # fitted had their old masters back, and +0.058 ns with buffering in the later rounds. Each
    # later round first times the nets that the rounds before made on placement estimates, and the
    # rounds end after round 2 once no base cell had to be given its old master back and no pin is
    # over the slew or capacitance limit on those estimates, or after round 4.
    for {set round 1} {$round <= 4} {incr round} {
        if {$round > 1} {
            time_new_nets $work $before
        }
        set held_nets {}
        foreach net [$block getNets] {
            if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && ![dict exists $open_nets [$net getName]]} {
                $net setDoNotTouch 1
                lappend held_nets $net
            }
        }
        set failed [catch {repair_design} message]
        foreach net $held_nets {
            $net setDoNotTouch 0
        }
        if {!$failed} {
            if {$round == 1} {
                set failed [catch {repair_timing -setup -setup_margin 0.15 -max_passes 200 -skip_buffer_removal \
                    -skip_gate_cloning -skip_pin_swap -skip_buffering} message]
            } else {
                set failed [catch {repair_timing -setup -setup_margin 0.15 -max_passes 200 -skip_buffer_removal \
                    -skip_gate_cloning -skip_pin_swap} message]
            }
        }
        lassign [revert_overlaps $before $rows] kept reverted
        lappend held_cells {*}$reverted
        puts [format "eco: sizing session %d, round %d, setup %.3f ns at the slow corner, base cells sized in place %d, given their old master back %d" \
            $sizing_session $round [sta::time_sta_ui [sta::worst_slack_scene slow max]] $kept [llength $reverted]]
        # A repair that stops with an error (RSZ-0074, a net whose guides do not reach a pin, was seen
        # with the incremental global route started) ends the rounds; its changes so far stand.
        if {$failed} {
            puts "eco: sizing session $sizing_session, round $round stopped: $message"
            break
        }
        if {![llength $reverted] && $round > 1} {
            time_new_nets $work $before
            set electrical [electrical_violations $work/electrical_round_${sizing_session}_$round.rpt]
            puts "eco: sizing session $sizing_session, round $round, $electrical pins over the slew or capacitance limit with the new nets estimated"
            if {$electrical == 0} {
                break
            }
        }
    }
    time_new_nets $work $before
    # Hold is repaired with the scan inputs free, as in session 0
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_timing -hold -hold_margin 0.0
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    set setup_after [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set electrical [electrical_violations $work/electrical_after_$sizing_session.rpt]
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 3 \
        > $work/setup_after_$sizing_session.rpt
    puts [format "eco: sizing session %d, after repair, setup %.3f ns at the slow corner, hold %.3f ns at the fast corner, %d pins over the slew or capacitance limit (scan inputs free)" \
        $sizing_session $setup_after [sta::time_sta_ui [sta::worst_slack_scene fast min]] $electrical]
    legalize_changed $before
    set reroute [dict create]
    set new_cells 0
    set resized 0
    set moved 0
    set moved_base 0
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
            if {![is_added $name]} {
                incr moved_base
            }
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
    if {$moved_base} {
        error "eco: sizing session $sizing_session moved $moved_base base cells"
    }
    puts "eco: sizing session $sizing_session, $new_cells cells added, $resized resized, $moved added cells moved,\
        [dict size $reroute] nets to route again"
    set access_file $work/access_nets_s$sizing_session.txt
    foreach net [$block getNets] {
        if {[regexp {^clock_(trunk|hub)_} [$net getName]]} {
            dict set reroute [$net getName] $net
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
    set patched [guide_pins [dict values $reroute]]
    set guided [guide_unguided [dict values $reroute]]
    puts "eco: sizing session $sizing_session, $patched pins outside their nets' guides joined to them,\
        $guided nets without guides given guides over their cells"
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    set violations [route_named $work/route_drc_sizing_$sizing_session.rpt $access_file]
    set antennas [check_antennas -report_file $work/antennas.rpt]
    puts "eco: sizing session $sizing_session, $violations router violations, $antennas antenna violations"
    end_session $work $antennas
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
legalize_changed $base 2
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
legalize_changed $placed 2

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
# A trunk or hub net whose new guides detour by over 300 um gets a corridor of guides (flow/scripts/guides.tcl)
source flow/scripts/guides.tcl
guard_clock_guides eco 300.0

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
end_session $work $antennas
