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

# The clock trunk and hub nets whose guides detour
# On flow-15's route stage the global route sent clock_hub_1, from the trunk's centre at 1308, 948 um
# to its three taps at about 620, 590 um, round by the north-west (guides from 7 to 1552 um in x and
# 566 to 1911 um in y): 0.648 pF of wire against 0.298 pF on clock_hub_2, whose tap stands beside
# them. Its taps' input slewed to 0.99 ns at ss, and the registers behind them were clocked up to
# 4.06 ns after the clock pin against the specification's 3.8 ns. Every trunk and hub net whose guides
# reach more than the limit beyond its pins' box gets guides over that box in their place, and the
# detailed router routes it there. Returns the number of nets given new guides.
proc guard_clock_guides {stage limit} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clock_(trunk|hub)_} [$net getName]]} {
            continue
        }
        set reach [guide_reach $net]
        if {$reach > $limit} {
            box_guides $net
            incr count
            puts [format "%s: %s, guides reaching %.1f um beyond its pins, given guides over its pins' box" \
                $stage [$net getName] $reach]
        }
    }
    puts "$stage: $count clock trunk and hub nets given guides over their pins' box"
    return $count
}
