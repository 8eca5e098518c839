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
#   0's incremental global route, which ended with congestion and sent them round the scheduler's
#   crowded area, and every later session routes them again within those guides. On the layout's
#   routes eco_b_net_patch__023_ had 879 um of wire for a 75 um half-perimeter of its cells, and
#   its driver, eco_b_patch_36 (an a31oi_4), drove 184 fF against 132 fF and slewed 2.02 ns;
#   eco_b_net_old_18 had 653 um for 55 um and lies on the worst setup path (-0.279 ns at ss).
# The stage therefore puts each moved base cell back at its base place (with its base master where
# the new one does not fit there), legalizes the added cells around it with every base cell locked,
# and routes again in detail, within guides over their pins' box widened by ECO_CLOSE_MARGIN um,
# the nets of the cells that it moved and every net of the edit whose guides reach more than
# ECO_CLOSE_DETOUR um beyond its pins' box; the trunk and hub nets are routed again with them, as
# in every session of the layout. Inputs that the routes leave over the antenna ratio get a diode
# each and the diode nets are routed again, at most three times. The stage then extracts the routes,
# writes the final views and reports setup, hold and the electrical limits, for sign-off to judge.

source flow/libraries.tcl
set layout build/eco/revision_b/layout
set work build/eco/revision_b/closed
set base_db build/flow/11_final.odb
foreach {name variable} {ECO_LAYOUT layout ECO_CLOSE_WORK work ECO_BASE_DB base_db} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set margin 35.0
if {[info exists ::env(ECO_CLOSE_MARGIN)]} {
    set margin $::env(ECO_CLOSE_MARGIN)
}
set detour 30.0
if {[info exists ::env(ECO_CLOSE_DETOUR)]} {
    set detour $::env(ECO_CLOSE_DETOUR)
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
load_layout_procs {route_named access_nets write_outputs grid_span is_added cell_states electrical_violations
    load_eco_round_procs put_diodes}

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
set changed_nets [dict create]
set handle [open [file rootname $::env(ECO_EDITED_DB)].nets]
foreach name [split [string trim [read $handle]] \n] {
    dict set changed_nets $name 1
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

# Collect the nets to route again
# The nets of every cell that this stage moved or resized, and every net of the edit whose guides
# reach more than $detour um beyond its pins' box. A net counts as the edit's if the edit made or
# changed it or if a cell that the layout added is on it.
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
set moved_nets [dict size $reroute]
# A pin that lost its access point in an earlier attempt named its net in the access file (route_named)
foreach net [access_nets $work/access_nets.txt] {
    dict set reroute [$net getName] $net
}
set detour_dbu [expr {round($detour * [$block getDbUnitsPerMicron])}]
set detoured 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]]} {
        continue
    }
    set edit [dict exists $changed_nets [$net getName]]
    if {!$edit} {
        foreach iterm [$net getITerms] {
            if {[is_added [[$iterm getInst] getName]]} {
                set edit 1
                break
            }
        }
    }
    if {!$edit || ![llength [$net getGuides]] || [llength [$net getBTerms]]} {
        continue
    }
    set terms [$net getTermBBox]
    set reach 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set reach [expr {max($reach, [$terms xMin] - [$box xMin], [$box xMax] - [$terms xMax],
            [$terms yMin] - [$box yMin], [$box yMax] - [$terms yMax])}]
    }
    if {$reach > $detour_dbu} {
        dict set reroute [$net getName] $net
        incr detoured
    }
}
puts "eco: $moved_nets nets of moved or resized cells and $detoured detoured nets of the edit to route again"

# Give a net guides on met1 to met4 over its pins' box, widened by the margin
set grid [$block getGCellGrid]
set ::close_grid_x [$grid getGridX]
set ::close_grid_y [$grid getGridY]
set die [$block getDieArea]
lappend ::close_grid_x [$die xMax]
lappend ::close_grid_y [$die yMax]
set ::close_margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
proc box_guides {net} {
    set tech [[ord::get_db] getTech]
    set die [[ord::get_db_block] getDieArea]
    set terms [$net getTermBBox]
    set low_x [expr {max([$die xMin], [$terms xMin] - $::close_margin)}]
    set high_x [expr {min([$die xMax] - 1, [$terms xMax] + $::close_margin)}]
    set low_y [expr {max([$die yMin], [$terms yMin] - $::close_margin)}]
    set high_y [expr {min([$die yMax] - 1, [$terms yMax] + $::close_margin)}]
    lassign [grid_span $::close_grid_x $low_x $high_x] x0 x1
    lassign [grid_span $::close_grid_y $low_y $high_y] y0 y1
    $net clearGuides
    foreach name {met1 met2 met3 met4} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}

# Route the collected nets and the trunk and hub nets, which keep their guides
proc route_again {nets work name} {
    set block [ord::get_db_block]
    foreach net $nets {
        box_guides $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^clock_(trunk|hub)_} [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    set violations [route_named $work/route_drc_$name.rpt $work/access_nets.txt]
    set antennas [check_antennas -report_file $work/antennas_$name.rpt]
    puts "eco: closing route $name, [llength $nets] nets with new guides, $violations router violations, $antennas antenna violations"
    if {$violations} {
        error "eco: $violations router violations left in closing route $name ($work/route_drc_$name.rpt)"
    }
    return $antennas
}

set antennas [route_again [dict values $reroute] $work 0]
for {set session 1} {$antennas && $session <= 3} {incr session} {
    remove_fillers
    set diodes_before [cell_states]
    set put [put_diodes $work/antennas_[expr {$session - 1}].rpt $antennas close_$session]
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
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 3 > $work/setup.rpt
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
puts [format "eco: closed, setup %.3f ns at the slow corner, hold %.3f ns at the fast corner (scan inputs free), %d pins over the slew or capacitance limit" \
    $setup $hold $electrical]
