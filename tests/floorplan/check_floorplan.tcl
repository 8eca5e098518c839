# Floorplan and scan check

set misses 0
set listed 0

# Read the keys of the project's own open items
# A miss whose key stands in signoff/pending is printed and counted apart, so that work can land
# with it. Damaged runs ignore the list.
set pending_keys {}
if {[file exists signoff/pending] && ![info exists ::env(CHECK_DAMAGE)]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $channel
}

proc check {condition text {key {}}} {
    global misses listed pending_keys
    if {$condition} {
        puts "check: ok    $text"
    } elseif {$key ne {} && $key in $pending_keys} {
        puts "check: MISS  $text (listed in signoff/pending as $key)"
        incr listed
    } else {
        puts "check: MISS  $text"
        incr misses
    }
}

set placed build/flow/6_scan_stitch.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set placed $::env(CHECK_DB)
}
set first_placement build/flow/5_global_place.odb
puts "check: $placed, with the utilization from $first_placement"
foreach file [list $placed $first_placement] {
    if {![file exists $file]} {
        puts "check: MISS  $file does not exist"
        exit 1
    }
}

# Read the utilization at the first placement from its own database
set first_db [odb::dbDatabase_create]
odb::read_db $first_db $first_placement
set first_block [[$first_db getChip] getBlock]
set area 0.0
foreach inst [$first_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_box [$first_block getCoreArea]
set utilization [expr {100.0 * $area / ([$core_box dx] * double([$core_box dy]))}]
check [expr {abs($utilization - 45.0) <= 1.0}] [format "utilization %.2f%% at the first placement (45 +- 1)" $utilization]
odb::dbDatabase_destroy $first_db

# Read the placed design with its constraints
source flow/libraries.tcl
read_db $placed
source flow/timing_setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_box [$block getCoreArea]
set row_height [expr {round(2.72 * $dbu)}]
set channel [expr {60 * $dbu}]

# Find the banks
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number
        dict set banks $number $inst
    }
}
check [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] "banks 0 to 7 found"

# Damage the design on request, to show that the checks catch it
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE)} {
    puts "check: damaging the design in memory (bank 4 turned to R0, chain 3 cut)"
    set bank [dict get $banks 4]
    $bank setPlacementStatus PLACED
    $bank setOrient R0
    set first_link [lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0]
    $first_link disconnect
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($ratio - 4.0 / 3.0) < 1e-4}] [format "die %.2f x %.2f um, 4:3" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Hold the outline fixed at RTL freeze
check [expr {[$die dx] == round(2621.68 * $dbu) && [$die dy] == round(1966.26 * $dbu)}] \
    [format "die %.2f x %.2f um, the outline fixed at RTL freeze is 2621.68 x 1966.26 um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Bank orientation, grid and channels
set grid [$tech getManufacturingGrid]
dict for {number inst} $banks {
    set box [$inst getBBox]
    set expected [expr {$number < 4 ? "R0" : "MX"}]
    check [expr {[$inst getOrient] eq $expected}] "bank $number orientation [$inst getOrient], $expected expected"
    check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "bank $number on the manufacturing grid"
    check [expr {([$box yMax] - [$core_box yMin]) % $row_height == 0}] "bank $number top edge on the row grid"
    set halo [$inst getHalo]
    check [expr {$halo ne "NULL" && [$halo xMin] >= 5 * $dbu && [$halo yMin] >= 5 * $dbu}] "bank $number has a halo"
    if {$number % 4 < 3} {
        set next [[dict get $banks [expr {$number + 1}]] getBBox]
        set gap [expr {[$next xMin] - [$box xMax]}]
    } else {
        set gap [expr {[$core_box xMax] - [$box xMax]}]
    }
    check [expr {$gap >= $channel}] [format "bank %d has %.2f um clear on its east side" $number [expr {double($gap) / $dbu}]]
}
set south_y [lsort -unique [lmap n {0 1 2 3} {[[dict get $banks $n] getBBox] yMin}]]
set north_y [lsort -unique [lmap n {4 5 6 7} {[[dict get $banks $n] getBBox] yMin}]]
check [expr {[llength $south_y] == 1 && [llength $north_y] == 1 && $south_y < $north_y}] "banks 0 to 3 in a south row, 4 to 7 in a north row"

# Rows and keep-outs
set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 14 * $dbu} {
        incr short_rows
    }
    dict for {number inst} $banks {
        set keep [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            continue
        }
        if {[$box xMax] > [$keep xMin] - [$halo xMin] + 1 && [$box xMin] < [$keep xMax] + [$halo xMax] - 1 &&
            [$box yMax] > [$keep yMin] - [$halo yMin] + 1 && [$box yMin] < [$keep yMax] + [$halo yMax] - 1} {
            incr rows_in_halo
        }
    }
}
check [expr {$short_rows == 0}] "$short_rows rows shorter than 14 um"
check [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside a bank halo"
set soft [lmap blockage [$block getBlockages] {if {![$blockage isSoft]} continue; $blockage getBBox}]
dict for {number inst} $banks {
    set box [$inst getBBox]
    set covered 0
    foreach blockage $soft {
        if {[$blockage xMin] >= [$box xMax] && [$blockage xMin] < [$box xMax] + $channel &&
            [$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
            incr covered
        }
    }
    check [expr {$covered >= 2}] "gap east of bank $number has soft blockages at both ends"
}

# Read address registers beside each bank
proc driving_register {iterm} {
    while 1 {
        set driver {}
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq {} || [[$driver getMaster] isSequential]} {
            return $driver
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return {}
        }
    }
}
dict for {number inst} $banks {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set outside 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr1\[[0-9]\]|csb1)$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set register [driving_register $iterm]
        incr count
        if {$register eq {}} {
            incr outside
            continue
        }
        lassign [$register getLocation] x y
        if {$x < [$box xMax] || $x > [$box xMax] + $channel + 1 || abs($y - $middle) > 20 * $dbu} {
            incr outside
        }
    }
    check [expr {$count == 9 && $outside == 0}] "bank $number read address registers at mid-height east of it ($outside of $count away)"
}

# Scheduler density against its neighbours
# Global placement records the scheduler's thinned area. The area must hold the middle of the scheduler,
# and 300 more cells of the scheduler's mean size must fit in it within the 60% placement density.
set property [odb::dbStringProperty_find $block scheduler_area]
if {$property eq "NULL"} {
    check 0 "scheduler area recorded by global placement"
} else {
    lassign [lmap value [$property getValue] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set margin [expr {100 * $dbu}]
    set inside 0.0
    set around 0.0
    set xs {}
    set ys {}
    set scheduler_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        set size [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[string match u_scheduler/* [$inst getName]]} {
            lappend xs $x
            lappend ys $y
            set scheduler_area [expr {$scheduler_area + $size}]
        }
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set inside [expr {$inside + $size}]
        } elseif {$x >= $x0 - $margin && $x < $x1 + $margin && $y >= $y0 - $margin && $y < $y1 + $margin} {
            set around [expr {$around + $size}]
        }
    }
    set count [llength $xs]
    set middle_x [lindex [lsort -integer $xs] [expr {$count / 2}]]
    set middle_y [lindex [lsort -integer $ys] [expr {$count / 2}]]
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set ring_area [expr {double($x1 - $x0 + 2 * $margin) * ($y1 - $y0 + 2 * $margin) - $box_area}]
    set reserve [expr {300.0 * $scheduler_area / $count / $box_area}]
    set inside [expr {$inside / $box_area}]
    set around [expr {$around / $ring_area}]
    check [expr {$middle_x >= $x0 && $middle_x < $x1 && $middle_y >= $y0 && $middle_y < $y1}] \
        [format "the scheduler's middle cell (%.1f, %.1f um) lies in its thinned area" \
        [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]] floorplan_scheduler_area
    set text "scheduler area at %.0f%% cell density and %.1f%% more with 300 cells, within the 60%% placement density"
    check [expr {$inside + $reserve <= 0.60}] [format "$text (%.0f%% within 100 um around it)" \
        [expr {100 * $inside}] [expr {100 * $reserve}] [expr {100 * $around}]]
}

# Pin sides and layers
set first_bank [[dict get $banks 0] getBBox]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[string match s_axis_* $name]} {
        set side [expr {[$box xMin] == [$die xMin]}]
    } elseif {[string match m_axis_* $name]} {
        set side [expr {[$box xMax] == [$die xMax]}]
    } else {
        set side [expr {[$box yMin] == [$die yMin] && [$box xMax] < [$first_bank xMin]}]
    }
    if {!$side || $layer ni {met2 met3}} {
        lappend misplaced "$name ($layer at [$box xMin] [$box yMin])"
    }
}
check [expr {![llength $misplaced]}] "$pin_count signal pins: s_axis_* west, m_axis_* east, the rest in the southwest corner of the south edge, on met2 or met3 [lrange $misplaced 0 4]"

# Power layers
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    check [expr {$layers eq {met1 met4 met5}}] "$net_name drawn on $layers, met1 met4 met5 expected"
    set pin_layers [lsort -unique [lmap pin [[$block findBTerm $net_name] getBPins] {
        [[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
    check [expr {$pin_layers eq {met5}}] "$net_name block pins on $pin_layers"
}

# Routing layers of the flow
set routing [read [open flow/timing_setup.tcl]]
check [regexp {set_routing_layers -signal met1-met4} $routing] "flow routes signals on met1 to met4"
set config [read [open flow/config.mk]]
check [regexp {MAX_ROUTING_LAYER = met4} $config] "ORFS settings stop at met4"

# Trace the chains through buffers
proc scan_successors {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $flops $ports]
}
set core_flops [dict create]
foreach cell [all_registers -clock core_clk -edge_triggered] {
    dict set core_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set lite_flops [dict create]
foreach cell [all_registers -clock lite_clk -edge_triggered] {
    dict set lite_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain < 7} {
        set clock_flops $core_flops
        set clock core_clk
    } else {
        set clock_flops $lite_flops
        set clock lite_clk
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set foreign 0
    set last {}
    set broken {}
    while 1 {
        lassign [scan_successors $net] flops ports
        if {[llength $flops] == 0} {
            if {"scan_out\[$chain\]" ni $ports} {
                set broken "ends without reaching scan_out\[$chain\]"
            }
            break
        }
        if {[llength $flops] > 1} {
            set broken "branches after [llength $flops] flops"
            break
        }
        set flop [lindex $flops 0]
        if {$length > [dict size $core_flops] + [dict size $lite_flops]} {
            set broken "loops back on itself"
            break
        }
        if {![dict exists $clock_flops [$flop getName]]} {
            incr foreign
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    incr chained $length
    check [expr {$broken eq {} && $length > 0}] "chain $chain runs from scan_in to scan_out ($length flops) $broken"
    check [expr {$foreign == 0}] "chain $chain holds only $clock flops ($foreign others)"
    check [expr {$last eq {} || ![string match *stage_first* [$last getName]]}] "chain $chain does not end on a synchronizer's first stage"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the eight chains"

if {$listed} {
    puts "check: $listed listed misses"
}
if {$misses} {
    puts "check: $misses misses"
    exit 1
}
if {$listed} {
    puts "check: passed apart from the listed misses"
} else {
    puts "check: all passed"
}
exit 0
