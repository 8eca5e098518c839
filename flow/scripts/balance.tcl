# Core clock leaf balance

set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set pad_count 0

# Latest latency of a clock at a pin at the slow corner, in ns
# The edge is the pin's active one: an SRAM clock pin is timed from the falling edge.
proc slow_arrival {pin {clock core_clk}} {
    set edge [expr {[get_property [$pin instance] is_memory] ? "fall" : "rise"}]
    set offset [[sta::find_clock $clock] time $edge]
    set latest 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ slow \\S+ $clock " [$path tag]]} {
            set latest [expr {max($latest, [sta::time_sta_ui [expr {[$path arrival] - $offset}]])}]
        }
    }
    $paths finish
    return $latest
}

# Pin of a leaf buffer, or of a clock gate that stands in for one
proc leaf_pin {leaf buffer_pin gate_pin} {
    set iterm [$leaf findITerm $buffer_pin]
    if {$iterm eq "NULL"} {
        set iterm [$leaf findITerm $gate_pin]
    }
    return $iterm
}

# Mean arrival at the register pins of each leaf
proc leaf_arrivals {} {
    set arrivals {}
    foreach leaf $::leaf_buffers {
        set times {}
        foreach iterm [[[leaf_pin $leaf X GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend times [slow_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            }
        }
        lappend arrivals [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    return [lsort -real -index 1 $arrivals]
}

# Put a chain of pad buffers in front of a leaf or a tree root
proc pad_leaf {leaf count} {
    set block [ord::get_db_block]
    set input [leaf_pin $leaf A CLK]
    set net [$input getNet]
    $input disconnect
    lassign [$leaf getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set name clock_pad_[incr ::pad_count]
        set pad [odb::dbInst_create $block $::pad_master ${name}_buffer]
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        lappend ::tree_nets $name
        [$pad findITerm X] connect $net
        place_on_row $pad $x $y
    }
    $input connect $net
}

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Delay the early leaves toward the target
# The target is the 98th percentile of the leaves, so that a few late leaves do not pad the rest.
# A clkbuf_2 that drives only the next cell takes about 0.28 ns at the slow corner. The first
# round pads one step short, and the second round corrects with the pads in place.
set pad_delay 0.28
set arrivals [leaf_arrivals]
set target [lindex $arrivals [expr {int(0.98 * [llength $arrivals])}] 1]
foreach round {1 2} {
    set padded 0
    foreach entry $arrivals {
        lassign $entry leaf arrival
        set count [expr {int(($target - $arrival) / $pad_delay + 0.5) - ($round == 1 ? 1 : 0)}]
        if {$count > 0} {
            pad_leaf $leaf $count
            incr padded
        }
    }
    puts [format "balance: round %d, leaves from %.3f to %.3f ns toward %.3f ns, %d of %d padded" $round \
        [lindex $arrivals 0 1] [lindex $arrivals end 1] $target $padded [llength $arrivals]]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [leaf_arrivals]
}
puts [format "balance: leaves from %.3f to %.3f ns, %d pad buffers" [lindex $arrivals 0 1] [lindex $arrivals end 1] $pad_count]
