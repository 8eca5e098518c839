# Global-route guides of nets routed again on a routed database
# Shared by the clock_fix and slew_fix stages and by revision B's layout, each of which routes the
# clock trunk and hub nets again after an incremental global route.

# How far a net's guides reach beyond its pins' box, in um; -1 for a net without guides
proc guide_reach {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
        return -1
    }
    set gxs {}
    set gys {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend gxs [$box xMin] [$box xMax]
        lappend gys [$box yMin] [$box yMax]
    }
    return [expr {max([tcl::mathfunc::min {*}$xs] - [tcl::mathfunc::min {*}$gxs],
        [tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::max {*}$xs],
        [tcl::mathfunc::min {*}$ys] - [tcl::mathfunc::min {*}$gys],
        [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::max {*}$ys]) / double($dbu)}]
}

# The global-route grid lines that span low to high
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

# Replace a net's guides by guides on met1 to met4 over the global-route cells that its pins span
proc box_guides {net} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    lappend grid_x [$die xMax]
    lappend grid_y [$die yMax]
    set tech [[ord::get_db] getTech]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    $net clearGuides
    lassign [grid_span $grid_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x0 x1
    lassign [grid_span $grid_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y0 y1
    foreach name {met1 met2 met3 met4} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}

# The global-route cell that holds a coordinate
proc grid_index {lines value} {
    set index 0
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
        if {[lindex $lines $i] <= $value} {
            set index $i
        }
    }
    return $index
}

# Replace a net's guides by an L-shaped corridor from its driver to each load
# Each load gets a corridor on met3 along the driver's row of global-route cells and on met4 along
# the load's column, each 2 * width + 1 cells wide, and each pin a stack on met1 to met4 over the
# cells round it, in the shapes that the global router itself writes. Guides over a whole box of
# several hundred microns stopped the detailed router (vector<bool>::_M_fill_insert in its guide
# tiles step, on flow-15's clock_fix database), so long nets take corridors.
proc corridor_guides {net width} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    lappend grid_x [$die xMax]
    lappend grid_y [$die yMax]
    set last_x [expr {[llength $grid_x] - 2}]
    set last_y [expr {[llength $grid_y] - 2}]
    set tech [[ord::get_db] getTech]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set cell [list [grid_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [grid_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {[$iterm isOutputSignal]} {
            set driver $cell
        } else {
            lappend loads $cell
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        error "corridor_guides: [$net getName] has no driver or no load"
    }
    set rects {}
    lassign $driver di dj
    foreach load $loads {
        lassign $load li lj
        lappend rects [list met3 [expr {min($di, $li)}] [expr {$dj - $width}] [expr {max($di, $li)}] [expr {$dj + $width}]]
        lappend rects [list met4 [expr {$li - $width}] [expr {min($dj, $lj)}] [expr {$li + $width}] [expr {max($dj, $lj)}]]
    }
    foreach cell [concat [list $driver] $loads] {
        lassign $cell i j
        foreach name {met1 met2 met3 met4} {
            lappend rects [list $name [expr {$i - 1}] [expr {$j - 1}] [expr {$i + 1}] [expr {$j + 1}]]
        }
    }
    $net clearGuides
    foreach rect $rects {
        lassign $rect name i0 j0 i1 j1
        set i0 [expr {max(0, $i0)}]
        set j0 [expr {max(0, $j0)}]
        set i1 [expr {min($last_x, $i1)}]
        set j1 [expr {min($last_y, $j1)}]
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect [lindex $grid_x $i0] [lindex $grid_y $j0] \
            [lindex $grid_x [expr {$i1 + 1}]] [lindex $grid_y [expr {$j1 + 1}]]] 0
    }
    return [llength $rects]
}

# The clock trunk and hub nets whose guides detour
# On flow-15's route stage the global route sent clock_hub_1, from the trunk's centre at 1308, 948 um
# to its three taps at about 620, 590 um, round by the north-west (guides from 7 to 1552 um in x and
# 566 to 1911 um in y, 962 um beyond its pins' box): 0.648 pF of wire against 0.298 pF on
# clock_hub_2, whose tap stands beside them. Its taps' input slewed to 0.99 ns at ss, and the
# registers behind them were clocked up to 4.06 ns after the clock pin against the specification's
# 3.8 ns. Every trunk and hub net whose guides reach more than the limit beyond its pins' box gets
# an L-shaped corridor of guides from its driver to each load in their place (corridor_guides), and
# the detailed router routes it there. Returns the number of nets given new guides.
proc guard_clock_guides {stage limit} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clock_(trunk|hub)_} [$net getName]]} {
            continue
        }
        set reach [guide_reach $net]
        if {$reach > $limit} {
            set rects [corridor_guides $net 1]
            incr count
            puts [format "%s: %s, guides reaching %.1f um beyond its pins, given %d guides along an L from its driver" \
                $stage [$net getName] $reach $rects]
        }
    }
    puts "$stage: $count clock trunk and hub nets given corridor guides"
    return $count
}
