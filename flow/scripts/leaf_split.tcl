# Split the clock leaves whose register clock pins slew too much once routed

# Sign-off holds every register clock pin to 150 ps at the typical corner, and the tree stage builds
# to 0.2 ns at the slow corner on its placement estimate (doc/plan.rst, Clock tree). Routed loads
# come out heavier: on flow-10 four pins behind one transform gate clone read 150.95 ps at the
# typical corner in sign-off, while the tree stage had read at most 0.126 ns. The ECO's first two
# rounds read the slew at every register clock pin at the slow corner on their own extraction, and
# give each leaf (clkbuf or clock gate) that has a pin over the limit a twin of the same cell on
# the same inputs, beside the half of its loads that lie on one side of the median cut along the
# longer side of their box. The slow corner's transition is at least 1.50 times the typical one in
# the kit's tables for these cells, so the limit of 0.215 ns keeps the pins at or under 143 ps at
# the typical corner.

set leaf_split_limit 0.215
set leaf_split_count 0

# Slow-corner slew at a pin, the larger of its two edges
proc leaf_split_slew {pin} {
    set slew 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value]} {
            error "leaf split: no slew at [get_full_name $pin]"
        }
        set slew [expr {max($slew, $value)}]
    }
    return $slew
}

# Centre of a terminal in database units
proc leaf_split_point {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the leaves; returns the nets whose pins changed
proc split_slow_leaves {round} {
    set block [ord::get_db_block]
    set leaves [dict create]
    set pins 0
    set over 0
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        incr pins
        set slew [leaf_split_slew $pin]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $::leaf_split_limit} {
            continue
        }
        incr over
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "leaf split: [get_full_name $pin] has [llength $driver] drivers"
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set leaves [$inst getName] $inst
    }
    if {$pins < 1000} {
        error "leaf split: only $pins register clock pins found"
    }
    set nets [dict create]
    set split 0
    set left {}
    dict for {name inst} $leaves {
        set master [$inst getMaster]
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|sdlclkp|dlclkp)_[0-9]+$} [$master getName]]} {
            lappend left "$name ([$master getName])"
            continue
        }
        set output {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set output $iterm
            } else {
                lappend inputs $iterm
            }
        }
        # A twin on a trunk, hub or tap net would change that net's wires
        set held 0
        foreach iterm $inputs {
            set held [expr {$held || [regexp {^clock_(trunk|hub|tap)_} [[$iterm getNet] getName]]}]
        }
        if {$held} {
            lappend left "$name (on a held clock net)"
            continue
        }
        set output_net [$output getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [leaf_split_point $iterm]
            }
        }
        if {[llength $loads] < 2} {
            lappend left "$name (one load)"
            continue
        }
        set xs [lmap node $loads {lindex $node 1}]
        set ys [lmap node $loads {lindex $node 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set kept [lrange $sorted 0 $half-1]
        set moved [lrange $sorted $half end]

        set twin_name ${name}_split[incr ::leaf_split_count]
        while {[$block findInst $twin_name] ne "NULL"} {
            set twin_name ${name}_split[incr ::leaf_split_count]
        }
        set twin [odb::dbInst_create $block $master $twin_name]
        foreach iterm $inputs {
            [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        set twin_net [odb::dbNet_create $block clock_split_$::leaf_split_count]
        $twin_net setSigType CLOCK
        [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
        foreach node $moved {
            [lindex $node 0] disconnect
            [lindex $node 0] connect $twin_net
        }
        dict set nets [$output_net getName] $output_net
        dict set nets [$twin_net getName] $twin_net
        foreach {cell group} [list $twin $moved $inst $kept] {
            set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
            $cell setPlacementStatus PLACED
        }
        incr split
    }
    puts [format "leaf split: round %d, %d register clock pins, worst %.3f ns at the slow corner, %d over %.3f ns,\
        %d leaves split, %d left%s" $round $pins $worst $over $::leaf_split_limit $split [llength $left] \
        [expr {[llength $left] ? " ([join $left {, }])" : ""}]]
    return [dict values $nets]
}
