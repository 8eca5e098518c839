# Revision B closing stage
#
# Runs on the final database of revision B's layout (eco/revision_b/layout.tcl, make eco_layout) and
# writes the files that revision B's sign-off reads, in build/eco/revision_b/closed (make eco_close).
# On flow-15 revision B's sign-off on the layout's final database (run chip_eq_b_x at 67d0544,
# runs/flow-15.rst) failed three checks that this stage addresses:
# - frozen: four base cells that the layout had sized were moved too (u_scheduler/_11175_,
#   _11739_ and _11956_ by 1.4 to 2.8 um, u_scheduler/max_cap404 by 12 um). The layout's sessions
#   count a base cell as moved only where its master is unchanged, so none of them stopped.
# - electrical and slack: the edit's nets run far beyond their pins. Their guides come from session
#   0's incremental global route, which ended with congestion, and every later session routes them
#   again within those guides. On the layout's routes eco_b_net_patch__023_ had 879 um of wire for
#   a 75 um half-perimeter of its cells, and its driver, eco_b_patch_36 (an a31oi_4), drove 184 fF
#   against 132 fF and slewed 2.02 ns; eco_b_net_old_18 had 653 um for 55 um and lies on the worst
#   setup path (-0.279 ns at ss).
# Routing those nets again within guides over their pins' box (widened by 0, 35 or 100 um) did not
# converge: the detailed router held over 700 violations after its fifth pass each time
# (runs/flow-15.rst). The stage therefore keeps every route's course. It puts each moved base cell
# back at its base place, repairs drivers on the extraction of the layout's routes (below), places
# the cells that it added or resized with every base cell locked, and routes their nets again
# within their old guides. Inputs that the routes leave over the antenna ratio get a diode each and
# the diode nets are routed again, at most three times. The stage then extracts the routes, writes
# the final views and reports setup, hold and the electrical limits, for sign-off to judge.

source flow/libraries.tcl
set layout build/eco/revision_b/layout
set work build/eco/revision_b/closed
set base_db build/flow/11_final.odb
set pass 1
foreach {name variable} {ECO_LAYOUT layout ECO_CLOSE_WORK work ECO_BASE_DB base_db ECO_CLOSE_PASS pass} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
file mkdir $work

# Load procedures of revision B's layout script: only their proc commands are evaluated
proc load_layout_procs {names} {
    set channel [open eco/revision_b/layout.tcl]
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
            error "eco: no proc $name in eco/revision_b/layout.tcl"
        }
    }
}
load_layout_procs {route_named access_nets write_outputs grid_span guide_pins guide_unguided is_added cell_states
    electrical_violations load_eco_round_procs put_diodes}

# The base's places, written by an OpenROAD of its own from the base's final database
set handle [open $work/base_places.tcl w]
puts $handle "read_db $base_db"
puts $handle "set out \[open $work/base_places.txt w\]"
puts $handle "foreach inst \[\[ord::get_db_block\] getInsts\] {"
puts $handle "    puts \$out \[list \[\$inst getName\] \[\[\$inst getMaster\] getName\] {*}\[\$inst getLocation\] \[\$inst getOrient\]\]"
puts $handle "}"
puts $handle "close \$out"
close $handle
file delete $work/base_places.txt
exec openroad -no_init -no_splash -threads 1 -exit $work/base_places.tcl >& $work/base_places.log
set base_places [dict create]
set handle [open $work/base_places.txt]
while {[gets $handle line] >= 0} {
    dict set base_places [lindex $line 0] [lrange $line 1 end]
}
close $handle
if {[dict size $base_places] < 10000} {
    error "eco: only [dict size $base_places] cells read from $base_db"
}

read_db $layout/11_final.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::added_cells [dict create]
set handle [open $layout/added_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set ::added_cells $name 1
}
close $handle

# Lock every cell that is not the layout's, place the others, and unlock
# Returns the number of base cells off their base place afterwards.
proc place_added {base_places} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![is_added [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set off 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![is_added $name] && [dict exists $base_places $name]} {
            lassign [dict get $base_places $name] master x y orient
            if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
                incr off
            }
        }
    }
    return $off
}

# Put each moved base cell back at its base place
# A base cell that the layout resized keeps its new master there if that overlaps no other base
# cell, and otherwise gets its base master back. The added cells that it then overlaps are moved
# by the legalization, with every base cell locked.
remove_fillers
set before [cell_states]
set restored 0
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_added $name] || ![dict exists $base_places $name]} {
        continue
    }
    lassign [dict get $base_places $name] master x y orient
    if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    puts "eco: $name ([[$inst getMaster] getName]) is at [$inst getLocation], its base place is $x $y ($master)"
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[[$inst getMaster] getName] ne $master} {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {$other eq $inst || [is_added [$other getName]] || [[$other getMaster] getType] eq "CORE_SPACER"} {
                continue
            }
            set obox [$other getBBox]
            if {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]
                    && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
                puts "eco: $name overlaps [$other getName] at its base place, and gets its base master $master back"
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr reverted
                break
            }
        }
    }
    incr restored
}
set off [place_added $base_places]
if {$off} {
    error "eco: $off base cells are off their base place after the legalization"
}
puts "eco: $restored base cells put back at their base place ($reverted with their base master), 0 off it now"

# Repair slew, capacitance and setup on the extraction of the layout's routes
# The layout's sizing sessions timed the nets that they changed on placement estimates, which for
# the edit's detoured nets were a fraction of their routed wire; the pins over the limits and the
# worst paths stayed. Here every repair keeps the routes' course and is timed on their extraction:
# a driver gets a larger drive of its family, which its net's extracted values still fit, or, where
# it has none or a base cell's larger drive would overlap a base neighbour, a buffer beside it that
# takes the net's loads and whole wire (eco/revision_b/move_driver_spef.py moves the net's driving
# pin to the buffer in a copy of the extraction, since the net's extracted values name the old
# driver). The new net from the driver to its buffer is timed without wire. A buffer or clock
# buffer is only sized: in a first version of this stage, buffers put after buffers took setup from
# -0.107 ns to -1.071 ns in four rounds.
# Each round takes the driver of each pin over the slew or capacitance limit and, on each of the 30
# worst paths under the target slack, the stages with the most delay, most first, and tries the
# first that it has not tried. A change is kept if it takes a pin off the limits, or if it betters
# the slack at ss by the pass's rule, with no pin more over the limits; otherwise it is undone. The
# extraction at ss is read again after each change. make runs the stage four times: the first pass
# on the layout's final database, each later pass on the previous pass's.
# - Pass 1 takes stages of at least 0.3 ns that drive more than 20 fF of wire, and keeps a change
#   that betters the total negative slack without worsening the worst; its rounds end when one
#   keeps nothing. On flow-15 it read +0.006 ns on the moved-driver extraction and -0.027 ns once
#   routed and extracted.
# - Pass 2 takes stages of at least 0.25 ns whatever their wire (a buffer still goes only on over
#   20 fF of wire), and keeps a change that betters the worst slack or the total without worsening
#   either, since with no path negative the total no longer moves; its rounds end when no driver
#   is left to try. On flow-15 it read +0.133 ns on the moved-driver extraction and +0.089 ns once
#   routed and extracted, with 9 pins of two of the edit's nets over the slew or capacitance limit.
# - Pass 3 has the rules of pass 2. On flow-15 it read +0.041 ns once routed and extracted, with no
#   pin over the limits in report_check_types, but revision B's sign-off at 2338053 found
#   u_bank_1/u_sram/dout1[29] carrying 27.74 fF at ss against the SRAM view's 27.56 fF limit.
#   report_check_types -violators leaves some SRAM outputs over that limit out (as on flow-7's
#   fifth ECO round, flow/scripts/eco_round.tcl), so the load is read from the net directly.
# - Pass 4 has the rules of pass 2, and buffers each SRAM output whose net's load at ss is over 90%
#   of the view's 27.56 fF limit, the threshold of the base's closing rounds, with a buf_4 at the
#   SRAM's pin that takes the net's loads and whole wire. Such outputs count as pins over the
#   limits in every round of pass 4. The first three passes leave SRAM outputs to report_check_types,
#   as they ran on flow-15, so that make repeats that run.
# Each pass ends when the target is met, or after the tenth round. Buffers, nets and diodes that the
# first pass adds are named eco_b_close_*, a later pass's eco_b_close<pass>_*.
load_eco_round_procs {electrical_misses larger_drives sta_pin iterm_location}
set tag [expr {$pass == 1 ? "close" : "close$pass"}]
set target 0.05
set max_buffers 40
set moves_file $work/driver_moves.txt
close [open $moves_file w]
set ::close_rows [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 2720} {
        dict lappend ::close_rows $y [list [$box xMin] [$box xMax] $inst]
    }
}
# Read the extraction with the moved drivers, at the named corners
# read_spef replaces every net's values: a copy with only the changed nets' sections left every
# other net without wire (setup read +3.0 ns), so the whole extraction is read each time.
proc read_extraction {layout work moves_file {corners {slow fast}}} {
    foreach corner $corners {
        exec python3 eco/revision_b/move_driver_spef.py $layout/11_final_$corner.spef $moves_file \
            $work/close_$corner.spef
        read_spef -corner $corner $work/close_$corner.spef
    }
}
# Whether a base cell's new master overlaps no other base cell at its place
proc fits_in_place {inst master} {
    lassign [$inst getLocation] x0 y0
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    for {set y $y0} {$y < $y1} {incr y 2720} {
        if {![dict exists $::close_rows $y]} {
            continue
        }
        foreach entry [dict get $::close_rows $y] {
            set other [lindex $entry 2]
            set box [$other getBBox]
            if {$other ne $inst && [$box xMin] < $x1 && $x0 < [$box xMax] && ![is_added [$other getName]]} {
                return 0
            }
        }
    }
    return 1
}
# SRAM outputs whose net's load at ss is over 90% of the view's limit (pass 4 on)
set ::sram_output_cap [expr {0.9 * 27.56e-15}]
proc sram_output_misses {pass} {
    set names {}
    if {$pass < 4} {
        return $names
    }
    set scene [sta::find_scene slow]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [sta_pin $iterm]
            if {[sta::Net_capacitance [get_nets -of_objects $pin] $scene max] > $::sram_output_cap} {
                lappend names [get_full_name $pin]
            }
        }
    }
    return $names
}
proc figures {work pass} {
    set misses [electrical_misses $work/electrical_check.rpt]
    foreach name [sram_output_misses $pass] {
        if {$name ni $misses} {
            lappend misses $name
        }
    }
    return [list [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
        [llength $misses]]
}
set buffers 0
set sized 0
set undone 0
set tried [dict create]
set scene [sta::find_scene slow]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
for {set round 1} {$round <= 10} {incr round} {
    read_extraction $layout $work $moves_file slow
    set sram_misses [sram_output_misses $pass]
    set misses [concat $sram_misses [electrical_misses $work/electrical_round_$round.rpt]]
    lassign [figures $work $pass] wns tns electrical
    puts [format "eco: closing round %d, setup %.3f ns at the slow corner (total %.3f ns), %d pins over the slew or capacitance limit" \
        $round $wns $tns $electrical]
    if {$wns >= $target && !$electrical} {
        break
    }
    set drivers {}
    foreach name $misses {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "eco: cannot find $name, named by $work/electrical_round_$round.rpt"
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1 && ![dict exists $tried [get_full_name $driver]] && [get_full_name $driver] ni $drivers} {
            lappend drivers [get_full_name $driver]
        }
    }
    foreach end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 \
            -slack_max $target -sort_by_slack -corner slow] {
        set stages {}
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] == 1 && (($pass == 1 && $arrival - $previous >= 0.3
                        && [sta::Net_wire_capacitance $net $scene max] > 20e-15)
                        || ($pass != 1 && $arrival - $previous >= 0.25))} {
                    lappend stages [list [expr {$arrival - $previous}] [get_full_name $pin]]
                }
            }
            set previous $arrival
        }
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            set name [lindex $stage 1]
            if {![dict exists $tried $name]} {
                if {$name ni $drivers} {
                    lappend drivers $name
                }
                break
            }
        }
    }
    if {$pass != 1 && ![llength $drivers]} {
        puts "eco: closing round $round found no driver left to try"
        break
    }
    set kept 0
    foreach name $drivers {
        dict set tried $name 1
        set driver [get_pins $name]
        set inst [get_cells -of_objects $driver]
        set db_inst [sta::sta_to_db_inst $inst]
        set driver_iterm [sta::sta_to_db_pin $driver]
        set sram_output [[$db_inst getMaster] isBlock]
        if {$sram_output && $name ni $sram_misses} {
            continue
        }
        set load [sta::Net_capacitance [get_nets -of_objects $driver] $scene max]
        set cell [get_property $inst ref_name]
        set larger [expr {$sram_output ? {} : [larger_drives $cell]}]
        if {$load < 80e-15 && [llength $larger] > 1} {
            set larger [lrange $larger 0 0]
        }
        set choice ""
        foreach candidate [lreverse $larger] {
            if {[is_added [$db_inst getName]] || [fits_in_place $db_inst [[ord::get_db] findMaster $candidate]]} {
                set choice $candidate
                break
            }
        }
        set buffer ""
        if {$choice ne ""} {
            replace_cell $inst $choice
            set change "[$db_inst getName] from $cell to $choice"
        } elseif {$buffers < $max_buffers && ($sram_output || (![regexp {^sky130_fd_sc_hd__(clk)?buf_} $cell]
                && ($pass == 1 || [sta::Net_wire_capacitance [get_nets -of_objects $driver] $scene max] > 20e-15)))} {
            # The buffer's output takes the net, with its guides; the driver drives a new net to it
            set buffer_cell [expr {$load > 80e-15 && !$sram_output ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
            set db_net [$driver_iterm getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] eco_b_${tag}_buffer_$buffers]
            set short [odb::dbNet_create $block eco_b_${tag}_net_$buffers]
            $driver_iterm disconnect
            $driver_iterm connect $short
            [$buffer findITerm A] connect $short
            [$buffer findITerm X] connect $db_net
            if {$sram_output} {
                # At the SRAM's pin; the legalization takes it to the nearest free site
                set dbu [$block getDbUnitsPerMicron]
                lassign [iterm_location $driver_iterm] x y
                $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            } else {
                $buffer setLocation {*}[$db_inst getLocation]
            }
            $buffer setPlacementStatus PLACED
            set handle [open $moves_file a]
            puts $handle [join [list [$db_net getName] [$db_inst getName] [[$driver_iterm getMTerm] getName] [$buffer getName] X $buffer_cell]]
            close $handle
            set change "[$buffer getName] ($buffer_cell) beside [$db_inst getName] on [$db_net getName]"
        } else {
            continue
        }
        read_extraction $layout $work $moves_file slow
        lassign [figures $work $pass] new_wns new_tns new_electrical
        if {$new_electrical < $electrical || ($new_electrical == $electrical
                && (($new_wns >= $wns - 0.0005 && $new_tns > $tns + 0.0005)
                    || ($pass != 1 && $new_wns > $wns + 0.0005 && $new_tns >= $tns - 0.0005)))} {
            puts [format "eco: closing round %d, %s: setup %.3f ns (total %.3f ns), %d pins over the limits" \
                $round $change $new_wns $new_tns $new_electrical]
            lassign [list $new_wns $new_tns $new_electrical] wns tns electrical
            if {$buffer ne ""} {
                incr buffers
            } else {
                incr sized
            }
            incr kept
            continue
        }
        # Undo the change
        if {$buffer eq ""} {
            replace_cell $inst $cell
        } else {
            set db_net [[$buffer findITerm X] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            $driver_iterm disconnect
            $driver_iterm connect $db_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy [$block findNet eco_b_${tag}_net_$buffers]
            set handle [open $moves_file]
            set lines [lrange [split [string trim [read $handle]] \n] 0 end-1]
            close $handle
            set handle [open $moves_file w]
            if {[llength $lines]} {
                puts $handle [join $lines \n]
            }
            close $handle
        }
        read_extraction $layout $work $moves_file slow
        incr undone
        puts [format "eco: closing round %d, %s undone: setup %.3f ns (total %.3f ns), %d pins over the limits" \
            $round $change $new_wns $new_tns $new_electrical]
    }
    puts "eco: closing round $round kept $kept of [llength $drivers] changes"
    if {$pass == 1 && !$kept} {
        break
    }
}
read_extraction $layout $work $moves_file
lassign [figures $work $pass] wns tns electrical
puts [format "eco: closing repair, %d drivers sized, %d buffers added, %d changes undone; setup %.3f ns at the slow corner (total %.3f ns) and %d pins over the slew or capacitance limit on the extraction with the moved drivers" \
    $sized $buffers $undone $wns $tns $electrical]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 3 > $work/setup_repaired.rpt
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set off [place_added $base_places]
if {$off} {
    error "eco: $off base cells are off their base place after the repair's legalization"
}

# Route again the nets of every cell that this stage added, resized or moved
# They keep their guides, extended from any pin outside them to the nearest guide; a new net gets
# guides over its cells. The trunk and hub nets are routed again too, as in every session of the
# layout.
set reroute [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] $net
        }
    }
}
# A pin that lost its access point in an earlier attempt named its net in the access file (route_named)
foreach net [access_nets $work/access_nets.txt] {
    dict set reroute [$net getName] $net
}
puts "eco: [dict size $reroute] nets of added, resized or moved cells to route again"

proc route_again {nets work name} {
    set block [ord::get_db_block]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^clock_(trunk|hub)_} [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set patched [guide_pins $nets]
    set guided [guide_unguided $nets]
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    set violations [route_named $work/route_drc_$name.rpt $work/access_nets.txt]
    set antennas [check_antennas -report_file $work/antennas_$name.rpt]
    puts "eco: closing route $name, [llength $nets] nets, $patched pins joined to their guides, $guided nets given guides,\
        $violations router violations, $antennas antenna violations"
    if {$violations} {
        error "eco: $violations router violations left in closing route $name ($work/route_drc_$name.rpt)"
    }
    return $antennas
}

set antennas [route_again [dict values $reroute] $work 0]
for {set session 1} {$antennas && $session <= 3} {incr session} {
    remove_fillers
    set diodes_before [cell_states]
    set put [put_diodes $work/antennas_[expr {$session - 1}].rpt $antennas ${tag}_$session]
    foreach inst [$block getInsts] {
        if {![dict exists $diodes_before [$inst getName]]} {
            dict set ::added_cells [$inst getName] 1
        }
    }
    set off [place_added $base_places]
    if {$off} {
        error "eco: $off base cells are off their base place after the diodes' legalization"
    }
    set diode_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $diodes_before $name] && [dict get $diodes_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set diode_nets [$net getName] $net
            }
        }
    }
    puts "eco: closing antenna step $session, $put diodes"
    set antennas [route_again [dict values $diode_nets] $work $session]
}
if {$antennas} {
    error "eco: $antennas antenna violations left after three diode steps"
}
set handle [open $work/added_cells.txt w]
puts $handle [join [lsort [dict keys $::added_cells]] \n]
close $handle

# Write the final views, then read the figures on their extraction
write_outputs $work
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set electrical [electrical_violations $work/electrical.rpt]
set sram_loads [sram_output_misses 4]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 3 > $work/setup.rpt
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
puts [format "eco: closed, setup %.3f ns at the slow corner, hold %.3f ns at the fast corner (scan inputs free), %d pins over the slew or capacitance limit, %d SRAM outputs over 90%% of their load limit" \
    $setup $hold $electrical [llength $sram_loads]]
