# Routing helpers shared by the global and detailed routing stages

# Find the scheduler's area, which holds room for the revision B change
# It is the box over the middle 80% of the scheduler's cells in each direction, so that the
# address registers beside the banks stay out of it.
proc scheduler_area {stage} {
    set block [ord::get_db_block]
    set scheduler_xs {}
    set scheduler_ys {}
    foreach inst [$block getInsts] {
        if {[string match u_scheduler/* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend scheduler_xs $x
            lappend scheduler_ys $y
        }
    }
    if {![llength $scheduler_xs]} {
        error "$stage: no cells under u_scheduler"
    }
    set scheduler_xs [lsort -integer $scheduler_xs]
    set scheduler_ys [lsort -integer $scheduler_ys]
    set low [expr {[llength $scheduler_xs] / 10}]
    set high [expr {[llength $scheduler_xs] * 9 / 10}]
    set reserve [list [lindex $scheduler_xs $low] [lindex $scheduler_ys $low] [lindex $scheduler_xs $high] [lindex $scheduler_ys $high]]
    puts [format "$stage: scheduler area %.1f %.1f to %.1f %.1f um" {*}[lmap value $reserve {expr {double($value) / [$block getDbUnitsPerMicron]}}]]
    return $reserve
}

# Fill the gaps with decap ahead of detailed routing
# Decap cells placed after routing can break spacing to the wires. Gaps under three sites take
# fill cells, since the filler must close every gap. The scheduler's area is left empty.
proc fill_with_decap {reserve} {
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    lassign $reserve x0 y0 x1 y1
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match *__decap_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    global_connect
    puts "route: decap and fill placed, $removed taken out of the scheduler's area"
}

# Take the decap and fill out again
proc remove_decap {} {
    remove_fillers
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *__decap_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}
