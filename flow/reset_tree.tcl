# Core reset tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the core reset net
# It is the output of u_core_reset_sync with the most loads.
set reset_net NULL
foreach inst [$block getInsts] {
    if {![string match u_core_reset_sync/* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {$reset_net eq "NULL" || [$net getITermCount] > [$reset_net getITermCount]} {
            set reset_net $net
        }
    }
}
if {$reset_net eq "NULL"} {
    error "reset tree: no output net under u_core_reset_sync"
}

# Collect the loads with their positions
proc reset_node {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set loads {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [reset_node $iterm]
    }
}
puts "reset tree: [llength $loads] loads on [$reset_net getName]"

# Move the synchronizer to the centre of its loads
# Placed beside the clock pin, it drove the far corner through a chain of about 33 buffers that
# missed recovery. From the centre no load is more than about 1.3 mm away.
set centre_x [expr {[tcl::mathop::+ {*}[lmap node $loads {lindex $node 1}]] / [llength $loads]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap node $loads {lindex $node 2}]] / [llength $loads]}]
foreach inst [$block getInsts] {
    if {[string match u_core_reset_sync/* [$inst getName]]} {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
    }
}
puts [format "reset tree: synchronizer moved to %.1f %.1f um" [expr {double($centre_x) / $dbu}] \
    [expr {double($centre_y) / $dbu}]]

# Split nodes by median cuts until each group holds count nodes or fewer
proc split_reset_nodes {nodes count} {
    if {[llength $nodes] <= $count} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_reset_nodes [lrange $sorted 0 $half-1] $count] \
        [split_reset_nodes [lrange $sorted $half end] $count]]
}

# Drive each group from a buffer at its centre and return the buffers' inputs
set reset_buffer_count 0
proc drive_reset_groups {nodes count master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    foreach group [split_reset_nodes $nodes $count] {
        set name core_reset_tree_[incr ::reset_buffer_count]
        set inst [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        foreach node $group {
            set iterm [lindex $node 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm X] connect $net
        set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend inputs [reset_node [$inst findITerm A]]
    }
    return $inputs
}

# Build the levels from the loads up
# A leaf buf_8 drives up to 32 reset pins and an upper buf_16 up to 8 buffers.
set nodes [drive_reset_groups $loads 32 sky130_fd_sc_hd__buf_8]
while {[llength $nodes] > 8} {
    set nodes [drive_reset_groups $nodes 8 sky130_fd_sc_hd__buf_16]
}
foreach node $nodes {
    [lindex $node 0] connect $reset_net
}
puts "reset tree: $reset_buffer_count buffers, [llength $nodes] on the synchronizer's output"
