# Clock gate clones

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

# Centre of a pin or of a buffer's input
proc node_point {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Estimate the load of a group in pF from its pins and a star of wire to its centre
# The star overstates a Steiner tree by about a third, which the 0.14 fF per um allows for.
proc group_load {nodes} {
    set count [llength $nodes]
    set x [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 2}]] / $count}]
    set wire 0
    foreach node $nodes {
        incr wire [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
    }
    return [expr {0.00014 * $wire / $::dbu + 0.003 * $count}]
}

# Split nodes by median cuts until each group is small enough
# A node is {iterm x y}. A group stops splitting at count nodes or fewer and a load of limit pF.
proc split_nodes {nodes count limit} {
    if {[llength $nodes] <= 1 || ([llength $nodes] <= $count && [group_load $nodes] <= $limit)} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_nodes [lrange $sorted 0 $half-1] $count $limit] \
        [split_nodes [lrange $sorted $half end] $count $limit]]
}

# Centre of a group of nodes
proc group_centre {nodes} {
    set count [llength $nodes]
    return [list [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 2}]] / $count}]]
}

# Find the clock gates on the clock port's net
set gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# Give each group of a gate's registers a gate of its own
# A gate that drove spread registers needed leaf buffers below it, which clocked its registers
# about 0.6 ns after the others and set the insertion delay. A clone beside each group of
# registers drives them directly and stands in for a leaf buffer.
# A group's estimated load is held to 0.03 pF, where an sdlclkp_4 slews about 0.18 ns at the slow
# corner, under the 0.2 ns that keeps the clock pins under 150 ps at the typical one. At 0.04 pF,
# two clones on flow-8 read 162 ps at the typical corner in sign-off.
set clone_count 0
foreach inst $gates {
    $inst swapMaster $gate_master
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated_net getITerms] {
        if {![$load isOutputSignal]} {
            lappend loads [node_point $load]
        }
    }
    set groups [split_nodes $loads 24 0.03]
    foreach group [lrange $groups 1 end] {
        incr clone_count
        set clone [odb::dbInst_create $block $gate_master [$inst getName]_clone$clone_count]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block [$gated_net getName]_clone$clone_count]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach node $group {
            [lindex $node 0] disconnect
            [lindex $node 0] connect $clone_net
        }
        $clone setLocation {*}[group_centre $group]
        $clone setPlacementStatus PLACED
    }
    $inst setLocation {*}[group_centre [lindex $groups 0]]
    $inst setPlacementStatus PLACED
}
puts "gate clones: [llength $gates] gates, $clone_count clones added"
