# Scan chains

source flow/libraries.tcl
read_db build/flow/5_global_place.odb
source flow/timing_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
# Flops behind clock gates count under the clock that feeds the gate.
set flops [dict create]
foreach clock {core_clk lite_clk} {
    set found {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    # Sort by name, since a sort of the database handles follows their addresses
    dict set flops $clock [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    puts "scan_stitch: [llength $found] scan flops on $clock"
}
set all_scan {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend all_scan $inst
    }
}
set both [llength [concat [dict get $flops core_clk] [dict get $flops lite_clk]]]
if {$both != [llength $all_scan] || [llength [lsort -unique [concat {*}[dict values $flops]]]] != $both} {
    error "scan_stitch: $both flops sorted by clock out of [llength $all_scan], or a flop on both clocks"
}
set falling 0
foreach cell [all_registers -fall_clock [all_clocks] -edge_triggered] {
    if {[[sta::sta_to_db_inst $cell] findITerm SCD] ne "NULL"} {
        incr falling
    }
}
if {$falling} {
    error "scan_stitch: $falling flops on a falling edge need a lockup latch in their chain"
}

# Pair each synchronizer's first stage with its second
# reset_sync names its flops stage_first and stage_second. A first stage must feed only its second stage,
# so the pair is stitched as one link with the second behind it.
# The two stages can differ in their suffix (a cleared and a plain flop), so the pair is found by its prefix.
set second_of [dict create]
foreach inst $all_scan {
    set name [$inst getName]
    set at [string first stage_first $name]
    if {$at < 0} {
        continue
    }
    set prefix [string range $name 0 [expr {$at - 1}]]
    set partner NULL
    foreach candidate $all_scan {
        set other [$candidate getName]
        if {[string equal -length [string length $prefix] $prefix $other] && [string first stage_second $other] == $at} {
            set partner $candidate
        }
    }
    if {$partner eq "NULL"} {
        error "scan_stitch: no second stage beside $name"
    }
    dict set second_of $name $partner
}
puts "scan_stitch: [dict size $second_of] synchronizers kept in order"

# Order flops along a serpentine of 50 um bands
proc serpentine {insts} {
    set band [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Split the core flops into seven columns of equal count, each a chain
# Second stages follow their first stage, so they are left out of the ordering.
set seconds [dict values $second_of]
set core_links {}
foreach inst [dict get $flops core_clk] {
    if {$inst ni $seconds} {
        lassign [$inst getLocation] x y
        lappend core_links [list $x $inst]
    }
}
set core_links [lmap item [lsort -integer -index 0 $core_links] {lindex $item 1}]
set chains {}
set size [expr {int(ceil([llength $core_links] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [serpentine [lrange $core_links [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
}
lappend chains [serpentine [lmap inst [dict get $flops lite_clk] {if {$inst in $seconds} continue; set inst}]]

# Drive each chain's scan enable through a buffer tree of its own
# Buffers and nets take different names, since a Verilog netlist may not give both one name.
# One buffer serves 40 neighbours in chain order, because the resizer is too slow on a 10,000-pin enable net.
proc enable_tree {chain order} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set points [lmap inst $order {$inst getLocation}]
    set root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_8] scan_enable_buffer$chain]
    set root_net [odb::dbNet_create $block scan_enable_chain$chain]
    [$root findITerm A] connect $scan_enable
    [$root findITerm X] connect $root_net
    $root setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $root setPlacementStatus PLACED
    for {set first 0} {$first < [llength $order]} {incr first 40} {
        set group [lrange $order $first [expr {$first + 39}]]
        set index [expr {$first / 40}]
        set leaf [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] scan_enable_buffer${chain}_$index]
        set leaf_net [odb::dbNet_create $block scan_enable_chain${chain}_$index]
        [$leaf findITerm A] connect $root_net
        [$leaf findITerm X] connect $leaf_net
        set points [lmap inst $group {$inst getLocation}]
        $leaf setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $leaf setPlacementStatus PLACED
        foreach inst $group {
            set enable [$inst findITerm SCE]
            $enable disconnect
            $enable connect $leaf_net
        }
    }
}

# Stitch each chain from scan_in to scan_out
file mkdir build/flow/reports
set report [open build/flow/reports/scan_chains.txt w]
set chain 0
foreach links $chains {
    set order {}
    foreach inst $links {
        lappend order $inst
        if {[dict exists $second_of [$inst getName]]} {
            lappend order [dict get $second_of [$inst getName]]
        }
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set length 0
    set previous {}
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_q"]
            $q connect $net
        }
        if {$previous ne {}} {
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $inst
        puts $report "$chain [$inst getName]"
    }

    # Take scan_out off its tie and onto the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set drivers [lmap iterm [$old getITerms] {if {![$iterm isOutputSignal]} continue; $iterm getInst}]
        if {[llength [$old getITerms]] != [llength $drivers]} {
            break
        }
        odb::dbNet_destroy $old
        set old NULL
        foreach inst $drivers {
            set input [lmap iterm [$inst getITerms] {if {![$iterm isInputSignal]} continue; $iterm getNet}]
            odb::dbInst_destroy $inst
            if {[llength $input] == 1 && [lindex $input 0] ne "NULL"} {
                set old [lindex $input 0]
            }
        }
    }
    enable_tree $chain $order
    set clock [expr {$chain < 7 ? "core_clk" : "lite_clk"}]
    puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um from %s to %s" $chain $clock [llength $order] \
        [expr {double($length) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report

# Check that every scan input is driven
set open 0
foreach inst $all_scan {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    error "scan_stitch: $open scan flops left out of every chain"
}

global_connect
write_db build/flow/6_scan_stitch.odb
puts "scan_stitch: written build/flow/6_scan_stitch.odb"
