# Core clock insertion estimate

source flow/libraries.tcl
read_db build/flow/8_detail_place.odb
source flow/timing_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/flow/reports
set report [open build/flow/reports/clock_estimate.rpt w]
proc say {text} {
    global report
    puts "clock_estimate: $text"
    puts $report $text
}

# Find the clock pin and the two bank rows
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set rows [dict create south {} north {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        set box [$inst getBBox]
        dict lappend rows [expr {[$box yMin] < $die_middle ? "south" : "north"}] $box
    }
}
set west [tcl::mathfunc::min {*}[lmap box [concat {*}[dict values $rows]] {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box [concat {*}[dict values $rows]] {$box xMax}]]
set south_top [tcl::mathfunc::max {*}[lmap box [dict get $rows south] {$box yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box [dict get $rows north] {$box yMin}]]
set centre [list [expr {($west + $east) / 2}] [expr {($south_top + $north_bottom) / 2}]]
set row_taps [dict create]
foreach side {south north} {
    set boxes [dict get $rows $side]
    set middle [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]
    dict set row_taps $side [list [lindex $centre 0] $middle]
}

# Collect the core clock sinks
# Bank clock pins count where they sit on the macro edge.
set sinks {}
foreach cell [all_registers -clock core_clk] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            set box [[$inst findITerm $name] getBBox]
            lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    } else {
        lappend sinks [$inst getLocation]
    }
}

# Points about 1 mm apart, up from the start and then across to the end
proc trunk_points {from to} {
    set spacing [expr {1000 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {$length * $k / $count}]
        if {$along <= $rise} {
            lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
        }
    }
    return $points
}

# Build the planned trunk in memory from the clock port
# The real sinks come off the clock net, so the port drives the first clkbuf_16 alone. Nothing is saved.
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set clkbuf [$db findMaster sky130_fd_sc_hd__clkbuf_16]
proc add_stage {name point input} {
    global block clkbuf
    set inst [odb::dbInst_create $block $clkbuf $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name.out]
    [$inst findITerm X] connect $output
    return $output
}
set stages {}
set net [add_stage trunk_root $pin $clock_net]
lappend stages [list trunk_root $pin]
set number 0
foreach point [trunk_points $pin $centre] {
    set net [add_stage trunk_[incr number] $point $net]
    lappend stages [list trunk_$number $point]
}
set centre_net $net
foreach side {south north} {
    set net $centre_net
    set number 0
    foreach point [trunk_points $centre [dict get $row_taps $side]] {
        set name trunk_${side}_[incr number]
        set net [add_stage $name $point $net]
        lappend stages [list $name $point]
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report each stage and the insertion at the farthest sink
# Every trunk stage can serve as a tap. Below a tap the tree builder's stock figures apply, 0.9 ns per mm
# and 1.2 ns for a clock gate and two leaf levels, the worst of the design review's estimate.
set limit 3.8
say "Core clock trunk, clkbuf_16 stages on met3 wire at the slow corner with 5% derate"
say [format "%-16s %10s %10s %12s" stage x_um y_um arrival_ns]
set taps {}
foreach stage $stages {
    lassign $stage name point
    set arrival [get_property [get_pins $name/X] arrival_max_rise]
    lappend taps [list $name {*}$point $arrival]
    say [format "%-16s %10.1f %10.1f %12.3f" $name [expr {double([lindex $point 0]) / $dbu}] \
        [expr {double([lindex $point 1]) / $dbu}] $arrival]
}
set worst {0.0}
foreach sink $sinks {
    lassign $sink x y
    set best {}
    foreach tap $taps {
        lassign $tap name tap_x tap_y arrival
        set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / 1000.0 / $dbu}]
        set latency [expr {$arrival + 0.9 * $distance + 1.2}]
        if {$best eq {} || $latency < [lindex $best 0]} {
            set best [list $latency $name $distance $x $y]
        }
    }
    if {[lindex $best 0] > [lindex $worst 0]} {
        set worst $best
    }
}
lassign $worst latency name distance x y
say [format "worst sink at %.1f %.1f um, %.2f mm below %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance $name]
say [format "insertion estimate %.2f ns against the %.1f ns limit, %s" $latency $limit \
    [expr {$latency <= $limit ? "within it" : "over it"}]]
close $report
