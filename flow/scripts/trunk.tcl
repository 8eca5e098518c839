# Core clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]

# Place a cell on the nearest row that has room for it
proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq {}} {
        error "trunk: no row holds [$inst getName] at $x $y"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Add a trunk buffer or inverter fed from a net and return its output net
# The cell and its net must not share a name, because a SPEF reader then takes the net's
# nodes for pins of the cell and drops the net's parasitics.
proc add_trunk_buffer {name x y input_net {master {}}} {
    set block [ord::get_db_block]
    if {$master eq {}} {
        set master $::trunk_master
    }
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output_net
    place_on_row $inst $x $y
    return $output_net
}

# Find the clock port and the sinks on its net
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sinks [$root_net getITerms]
puts "trunk: [llength $sinks] sinks on [$root_net getName], pin at [format {%.1f %.1f} \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] um"

# Find the macro rows and the central channel between them
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set south_tops {}
set north_bottoms {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {([$box yMin] + [$box yMax]) / 2 < $core_middle} {
        lappend south_tops [$box yMax]
    } else {
        lappend north_bottoms [$box yMin]
    }
}
if {![llength $south_tops] || ![llength $north_bottoms]} {
    error "trunk: [llength $south_tops] macros in the south row and [llength $north_bottoms] in the north row"
}
set row_west [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set row_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set channel_low [tcl::mathfunc::max {*}$south_tops]
set channel_high [tcl::mathfunc::min {*}$north_bottoms]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
puts [format "trunk: central channel %.1f to %.1f um" [expr {double($channel_low) / $dbu}] [expr {double($channel_high) / $dbu}]]

# Weigh each sink by the register pins that it clocks
# A gate counts its gated pins. A gate with more than 64 of them is kept apart for a hub buffer of its own.
set nodes {}
set large_gates {}
foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [$iterm getInst]
    set weight 1
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set weight [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        if {$weight > 64} {
            lappend large_gates [list $iterm $x $y $weight]
            continue
        }
    }
    lappend nodes [list $iterm $x $y $weight]
}

# Split nodes in two at the weighted median along one axis
proc weighted_split {nodes axis} {
    set sorted [lsort -integer -index $axis $nodes]
    set total [tcl::mathop::+ {*}[lmap node $sorted {lindex $node 3}]]
    set sum 0
    set index 0
    foreach node $sorted {
        incr sum [lindex $node 3]
        incr index
        if {2 * $sum >= $total} {
            break
        }
    }
    return [list [lrange $sorted 0 $index-1] [lrange $sorted $index end]]
}

# Weighted centre of nodes
proc weighted_centre {nodes} {
    set total [tcl::mathop::+ {*}[lmap node $nodes {lindex $node 3}]]
    set x [expr {[tcl::mathop::+ {*}[lmap node $nodes {expr {[lindex $node 1] * [lindex $node 3]}}]] / $total}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $nodes {expr {[lindex $node 2] * [lindex $node 3]}}]] / $total}]
    return [list $x $y]
}

# Cut nodes in two along their longer side, level times over, and return the pieces
proc cut_regions {nodes levels} {
    if {$levels == 0 || [llength $nodes] < 2} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set pieces {}
    foreach piece [weighted_split $nodes $axis] {
        if {[llength $piece]} {
            lappend pieces {*}[cut_regions $piece [expr {$levels - 1}]]
        }
    }
    return $pieces
}

# Divide the sinks into 64 regions of equal weight
# Each tap then drives about 175 register pins. With sixteen regions the sparse ones at the east
# end were so wide that their taps drove 0.4 to 0.5 pF and needed an upper level below them.
set regions {}
set index 0
foreach piece [cut_regions $nodes 6] {
    incr index
    dict set region_nodes $index $piece
    lappend regions $index
}

# Set each tap at the weighted centre of its region, off the macros
# A tap that falls on a macro or its halo moves onto the channel side of that macro.
set halo [expr {round(12 * $dbu)}]
foreach region $regions {
    lassign [weighted_centre [dict get $region_nodes $region]] x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
            set y [expr {$y < $channel_middle ? $y1 + $halo : $y0 - $halo}]
        }
    }
    dict set tap_points $region [list $x $y]
}

# Set the hub midway between the outermost taps on the channel's centre line
# The trunk then reaches every tap over about the same length of wire.
set tap_xs [lmap point [dict values $tap_points] {lindex $point 0}]
set hub_x [expr {([tcl::mathfunc::min {*}$tap_xs] + [tcl::mathfunc::max {*}$tap_xs]) / 2}]
set hub_y $channel_middle
puts [format "trunk: hub at %.1f %.1f um" [expr {double($hub_x) / $dbu}] [expr {double($hub_y) / $dbu}]]

# Put the large gates on a hub buffer of their own
# Such a gate stands where a tap would, with a buffer, a middle level and leaves below it.
foreach gate $large_gates {
    dict lappend region_nodes gates $gate
}

# Lay the trunk from the pin north along the west column, then east along the channel to the hub
# The stages are clkinv_16 inverters in pairs, from the pin to the hub and at most 0.9 mm apart, so that
# each drives about 0.17 pF and slews near 0.2 ns at the slow corner. The last gap is half as long,
# since the last stage's four inverters load it. With 1 mm between stages and the last one 1.1 mm
# short of the hub, that one drove 0.59 pF and slewed 0.79 ns at the hub (run flow-8).
set stage_pitch [expr {900.0 * $dbu}]
set rise [expr {abs($hub_y - $pin_y)}]
set length [expr {$rise + abs($hub_x - $pin_x)}]
set stages [expr {max(2, 2 * int(ceil(($length / $stage_pitch + 1.5) / 2.0)))}]
set trunk_nets [list $root_net]
set net $root_net
for {set stage 0} {$stage < $stages - 1} {incr stage} {
    set distance [expr {$length * $stage / ($stages - 1.5)}]
    if {$distance <= $rise} {
        set x $pin_x
        set y [expr {$pin_y + ($hub_y > $pin_y ? 1 : -1) * $distance}]
    } else {
        set x [expr {$pin_x + ($hub_x > $pin_x ? 1 : -1) * ($distance - $rise)}]
        set y $hub_y
    }
    set y [expr {max([$core_box yMin], min($y, [$core_box yMax]))}]
    set net [add_trunk_buffer clock_trunk_$stage $x $y $net $trunk_inverter]
    lappend trunk_nets $net
    puts [format "trunk: clock_trunk_%d at %.1f %.1f um" $stage [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Set the hub buffers in a block at the hub, one for each tap
# Four inverters form the trunk's last stage, each driving sixteen hub buffers, since one inverter
# cannot drive 64 of them within 0.2 ns.
set site [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]
set hub_slots {}
set index 0
foreach region $regions {
    set column [expr {$index % 8}]
    set row [expr {$index / 8}]
    dict set hub_slots $region [list [expr {$hub_x + ($column - 4) * 24 * $site}] \
        [expr {$hub_y + ($row - 4) * 2 * $row_height}]]
    incr index
}
set hub_inputs {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set x [expr {$hub_x + (2 * $quarter - 3) * 24 * $site}]
    dict set hub_inputs $quarter [add_trunk_buffer clock_trunk_[expr {$stages - 1}]_$quarter $x $hub_y $net \
        $trunk_inverter]
    lappend trunk_nets [dict get $hub_inputs $quarter]
}
puts [format "trunk: %d stages to the hub, the last one four inverters" $stages]

# Add a hub buffer for each tap, then move each region's sinks onto its tap
# A relay midway to the farther taps kept their slew under 0.2 ns, but added 0.4 ns to the latest
# leaves at the tree stage, so the hub buffer drives its tap directly.
set tap_nets {}
set index 0
foreach region $regions {
    lassign [dict get $hub_slots $region] hub_slot_x hub_slot_y
    set quarter [expr {($index % 8) / 2}]
    incr index
    set hub_net [add_trunk_buffer clock_hub_$region $hub_slot_x $hub_slot_y [dict get $hub_inputs $quarter]]
    lappend trunk_nets $hub_net
    lassign [dict get $tap_points $region] x y
    set tap_net [add_trunk_buffer clock_tap_$region $x $y $hub_net]
    foreach node [dict get $region_nodes $region] {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts [format "trunk: tap %s at %.1f %.1f um, %d sinks for %d register pins" $region [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [llength [dict get $region_nodes $region]] \
        [tcl::mathop::+ {*}[lmap node [dict get $region_nodes $region] {lindex $node 3}]]]
}
if {[dict exists $region_nodes gates]} {
    set gate_net [add_trunk_buffer clock_hub_gates $hub_x [expr {$hub_y + 5 * 2 * $row_height}] [dict get $hub_inputs 0]]
    foreach node [dict get $region_nodes gates] {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $gate_net
    }
    lappend trunk_nets $gate_net
    lappend tap_nets [$gate_net getName]
    puts "trunk: hub buffer for [llength [dict get $region_nodes gates]] large gates"
}

# Route the trunk with double width and spacing on met3 and met4
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
