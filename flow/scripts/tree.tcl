# Core clock tree below the taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set buffer_count 0
set tree_nets {}
set leaf_buffers {}

# Drive a group of nodes from a new buffer at their centre and return the buffer's input node
proc drive_group {master group} {
    set block [ord::get_db_block]
    set name clock_tree_[incr ::buffer_count]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    lappend ::tree_nets $name
    foreach node $group {
        set iterm [lindex $node 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    [$inst findITerm X] connect $net
    set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
    place_on_row $inst $x $y
    return [node_point [$inst findITerm A]]
}

# Driver of a net
proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "tree: net [$net getName] has no driver"
}

# Build levels of buffers over nodes, one level per limit triple, and return the top nodes
# With pins set, the nodes are register pins and the first level is recorded as leaves.
proc build_levels {nodes limits {pins 0}} {
    foreach {master count limit} $limits {
        set nodes [lmap group [split_nodes $nodes $count $limit] {drive_group $master $group}]
        if {$pins} {
            lappend ::leaf_buffers {*}[lmap node $nodes {[lindex $node 0] getInst}]
            set pins 0
        }
    }
    return $nodes
}

# Group limits of each level
# A leaf is a clkbuf_16 with up to 24 register clock pins and 0.09 pF, so that the pins slew under
# the 0.2 ns at the slow corner that keeps them under 150 ps at the typical one. A clkbuf_8 leaf of
# 0.09 pF read 0.27 ns on flow-8. A middle or upper buffer (clkbuf_16) drives up to 12 or 8 nodes.
set leaf_level [list $branch_master 24 0.09]
set gated_leaf_level [list $branch_master 32 0.09]
set middle_level [list $branch_master 12 0.2]
set upper_level [list $branch_master 8 0.15]

# Find the clock gates on each tap
# Every register must see the same number of cells below its tap: a middle buffer and a leaf.
# A gate whose registers lie close enough drives them itself and stands in for a leaf. A gate
# with spread registers drives leaves of its own and stands in for a middle buffer. A gate that
# feeds more than 64 pins hangs on the hub in place of a tap and drives its middle level.
# An upper level is added only where a tap would drive more than 8 middle buffers. With it, each
# tap drove a single upper buffer, which cost a stage of about 0.45 ns on every sink.
set gate_count 0
set compact_count 0
foreach tap_name $tap_nets {
    set tap_net [$block findNet $tap_name]
    set register_nodes {}
    set macro_nodes {}
    set gates {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match *dlclkp* [$master getName]]} {
            lappend gates $iterm
        } elseif {[$master isBlock]} {
            lappend macro_nodes [list [node_point $iterm]]
        } else {
            lappend register_nodes [node_point $iterm]
        }
    }

    # Sort the gates by the load of their registers
    set leaf_nodes {}
    set middle_nodes {}
    set upper_nodes {}
    foreach iterm $gates {
        set inst [$iterm getInst]
        set gated_net [[$inst findITerm GCLK] getNet]
        lappend tree_nets [$gated_net getName]
        set gated_nodes {}
        foreach load [$gated_net getITerms] {
            if {![$load isOutputSignal]} {
                lappend gated_nodes [node_point $load]
            }
        }
        incr gate_count
        if {[llength $gated_nodes] > 64} {
            set tops [build_levels $gated_nodes [concat $leaf_level $middle_level] 1]
            if {[llength $tops] > 4} {
                set tops [list [drive_group $branch_master $tops]]
            }
            lappend upper_nodes [node_point $iterm]
        } elseif {[llength $gated_nodes] > 24 || [group_load $gated_nodes] > 0.03} {
            set tops [build_levels $gated_nodes $gated_leaf_level 1]
            lappend middle_nodes [node_point $iterm]
        } else {
            set tops {}
            lappend leaf_nodes [node_point $iterm]
            lappend leaf_buffers $inst
            incr compact_count
        }
        foreach node $tops {
            [lindex $node 0] connect $gated_net
        }
    }

    # Build the register tree and hang the gates beside its buffers
    # Each SRAM clock pin has a leaf of its own, since its falling edge is timed apart from the registers.
    if {[llength $register_nodes]} {
        set leaf_nodes [concat [build_levels $register_nodes $leaf_level 1] $leaf_nodes]
    }
    foreach node $macro_nodes {
        lappend leaf_nodes [drive_group $leaf_master $node]
        lappend leaf_buffers [[lindex $leaf_nodes end 0] getInst]
    }
    if {[llength $leaf_nodes]} {
        set middle_nodes [concat [build_levels $leaf_nodes $middle_level] $middle_nodes]
    }
    if {[llength $middle_nodes] > 12 || ([llength $middle_nodes] && [group_load $middle_nodes] > 0.45)} {
        set upper_nodes [concat [build_levels $middle_nodes $upper_level] $upper_nodes]
    } else {
        set upper_nodes [concat $middle_nodes $upper_nodes]
    }
    # Share a heavy tap's nodes among taps on the same hub net
    # A tap drives up to 0.25 pF. On flow-9's first tree the taps of the read address registers beside
    # the banks drove up to 0.45 pF, slewed 0.56 ns and set the latest leaves 0.3 ns after the rest.
    set groups [split_nodes $upper_nodes 12 0.25]
    set hub_net [[[net_driver_iterm $tap_net] getInst] findITerm A]
    set hub_net [$hub_net getNet]
    set split 0
    foreach group $groups {
        set net $tap_net
        if {$split} {
            set net [add_trunk_buffer ${tap_name}_$split {*}[group_centre $group] $hub_net]
            lappend tap_nets [$net getName]
        }
        incr split
        foreach node $group {
            set iterm [lindex $node 0]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
    }
    puts "tree: $tap_name drives [llength $upper_nodes] upper nodes on [llength $groups] taps for\
        [llength $register_nodes] register pins and [llength $gates] gates"
}
puts "tree: $buffer_count buffers added, $gate_count gates resized to sdlclkp_4, $compact_count of them drive their registers"
