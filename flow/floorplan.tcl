# Floorplan

source flow/libraries.tcl
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_verilog build/flow/1_synth.v
link_design chip_eq

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the banks and number them from their instance names
set sram [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set banks [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram} {
        continue
    }
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number]} {
        error "floorplan: no bank number in [$inst getName]"
    }
    dict set banks $number $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: banks [lsort [dict keys $banks]] found where 0 to 7 are expected"
}
puts "floorplan: 8 banks found, [[dict get $banks 0] getName] to [[dict get $banks 7] getName]"

# Master of a cell at the first placement
# A flop is counted as the scan flop that replaces it before global placement.
proc placed_master {inst} {
    set master [$inst getMaster]
    if {[regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1} scan_name]} {
        set master [[ord::get_db] findMaster $scan_name]
    }
    return $master
}

proc placed_area {inst} {
    set master [placed_master $inst]
    return [expr {double([$master getWidth]) * [$master getHeight] / [[ord::get_db] getDbuPerMicron] ** 2}]
}

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [placed_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [placed_area $inst]}]
    }
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

# Set the outline fixed at RTL freeze
# The die was derived once from the frozen netlist's area at 45% utilization and 4:3, and is now held
# fixed, so that a later synthesis or revision cannot move it. The 45% figure is still reported.
set width 2621.68
set height 1966.26
set margin_x 11.04
set margin_y 10.88
set utilization 0.45
set tap_share 0.0167
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set die [list 0 0 $width $height]
set core [list $margin_x $margin_y [format %.3f [expr {$width - $margin_x}]] [format %.3f [expr {$height - $margin_y}]]]
initialize_floorplan -die_area $die -core_area $core -site unithd
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
source flow/timing_setup.tcl
set core_box [$block getCoreArea]
puts [format "floorplan: die %.2f x %.2f um, core %.0f um2 for %.0f um2 needed" $width $height \
    [expr {double([$core_box dx]) * [$core_box dy] / $dbu ** 2}] $core_area]

# Lay out the bank columns
# Banks 3 and 7 keep 60 um clear on their east side, and every column gap is 60 um or more.
set bank_width [$sram getWidth]
set bank_height [$sram getHeight]
set site [expr {round(0.46 * $dbu)}]
set row [expr {round(2.72 * $dbu)}]
set channel [expr {int(ceil(60.0 * $dbu / $site)) * $site}]
set west [expr {[$core_box xMax] - $channel - 4 * $bank_width - 3 * $channel}]
set west [expr {[$core_box xMin] + (($west - [$core_box xMin]) / $site) * $site}]

# Top edge on the row grid within 0.3 um of 0.8 um above a multiple of 6.9 um
# The search walks row by row from the channel edge, up for the south row and down for the north row.
proc grid_top {start step} {
    for {set top $start} {abs($top - $start) < 40 * abs($step)} {incr top $step} {
        set offset [expr {$top % 6900}]
        if {abs($offset - 800) <= 300} {
            return $top
        }
    }
    error "floorplan: no row edge near the 6.9 um grid within 40 rows of $start"
}

# Place the south row in R0 and the north row in MX
# Both rows then have dout1 on their edge that faces the central channel.
set low [expr {[$core_box yMin] + $channel + $bank_height}]
set south_top [grid_top [expr {[$core_box yMin] + (($low - [$core_box yMin] + $row - 1) / $row) * $row}] $row]
set high [expr {[$core_box yMax] - $channel}]
set north_top [grid_top [expr {[$core_box yMin] + (($high - [$core_box yMin]) / $row) * $row}] [expr {-$row}]]
dict for {number inst} $banks {
    set x [expr {$west + ($number % 4) * ($bank_width + $channel)}]
    if {$number < 4} {
        set y [expr {$south_top - $bank_height}]
        set orientation R0
    } else {
        set y [expr {$north_top - $bank_height}]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation -exact
}
puts [format "floorplan: bank tops at %.2f and %.2f um, west column %.2f um wide" \
    [expr {double($south_top) / $dbu}] [expr {double($north_top) / $dbu}] [expr {double($west - [$core_box xMin]) / $dbu}]]

# Keep a halo around every bank
set halo [expr {10 * $dbu}]
dict for {number inst} $banks {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Place the pins
# Samples enter on the west and symbols leave on the east, both beside the central channel.
# Clock, resets, AXI4-Lite and test ports share the south edge in the southwest corner.
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set central_low [expr {double($south_top + $halo) / $dbu}]
set central_high [expr {double($north_top - $bank_height - $halo) / $dbu}]
set corner_end [expr {double($west - $halo) / $dbu}]
set south [list clk rst_n test_mode scan_en]
lappend south {*}[lsort -dictionary [lsearch -all -inline -glob $ports scan_in*]]
lappend south {*}[lsort -dictionary [lsearch -all -inline -glob $ports scan_out*]]
lappend south s_axil_aclk s_axil_aresetn
lappend south {*}[lsort -dictionary [lsearch -all -inline -regexp $ports {^s_axil_(?!aclk$|aresetn$)}]]
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $ports s_axis_*] -region left:$central_low-$central_high
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $ports m_axis_*] -region right:$central_low-$central_high
set_io_pin_constraint -pin_names $south -region bottom:$margin_x-$corner_end -group -order
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# Trace a macro pin back through buffers to its register
proc driving_register {iterm} {
    while 1 {
        set net [$iterm getNet]
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} {
            error "floorplan: [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
            error "floorplan: [$net getName] is driven by [$inst getName], not by a register"
        }
        set iterm [$inst findITerm A]
    }
}

# Place each bank's read address registers at mid-height in the gap east of the bank
# Seven of the nine read-control pins sit on the east and write-side edges, so the registers sit beside them.
# They are FIRM through global placement and are handed back to the legalizer before repair.
proc place_registers {registers left right middle fixed} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left} {
            lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $row]
        }
    }
    set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
    foreach row $rows {
        set box [$row getBBox]
        set site [$row getSpacing]
        set taken {}
        if {[dict exists $fixed [$box yMin]]} {
            set taken [dict get $fixed [$box yMin]]
        }
        set x [expr {[$box xMin] + (max($left - [$box xMin], 0) + $site - 1) / $site * $site}]
        while {[llength $registers]} {
            set width [[placed_master [lindex $registers 0]] getWidth]
            set clash {}
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clash $span
                }
            }
            if {$clash ne {}} {
                set x [expr {[$box xMin] + ([lindex $clash 1] - [$box xMin] + $site - 1) / $site * $site}]
                continue
            }
            if {$x + $width > min($right, [$box xMax])} {
                break
            }
            set registers [lassign $registers register]
            $register setOrient [$row getOrient]
            $register setLocation $x [$box yMin]
            $register setPlacementStatus FIRM
            set x [expr {$x + $width}]
        }
        if {![llength $registers]} {
            return
        }
    }
    error "floorplan: no room for the read address registers near $left $middle"
}
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        dict lappend fixed $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
}
set window_height [expr {8 * $row}]
set windows [dict create]
dict for {number inst} $banks {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^(addr1\[[0-9]\]|csb1)$} [[$iterm getMTerm] getName]]} {
            lappend registers [driving_register $iterm]
        }
    }
    # Sort by name, since a sort of the database handles follows their addresses, which change from run to run
    set registers [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set left [expr {[$box xMax] + $halo}]
    set right [expr {min([$box xMax] + $channel - $halo, [$core_box xMax])}]
    place_registers $registers $left $right $middle $fixed
    dict set windows $number [list [expr {$middle - $window_height / 2}] [expr {$middle + $window_height / 2}]]
    puts "floorplan: bank $number read address registers, [llength $registers] of them, placed east of it"
}

# Keep logic out of the narrow channels
# Global placement otherwise fills the gaps between banks and the south and north channels,
# and the routes that pass through them overflow at their mouths.
proc soft_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$x1 > $x0 && $y1 > $y0} {
        create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] -soft
    }
}
soft_blockage [expr {$west - $halo}] [$core_box yMin] [$core_box xMax] [expr {$south_top - $bank_height - $halo}]
soft_blockage [expr {$west - $halo}] [expr {$north_top + $halo}] [$core_box xMax] [$core_box yMax]
dict for {number inst} $banks {
    set box [$inst getBBox]
    lassign [dict get $windows $number] window_bottom window_top
    set left [expr {[$box xMax] + $halo}]
    set right [expr {min([$box xMax] + $channel - $halo, [$core_box xMax])}]
    soft_blockage $left [expr {[$box yMin] - $halo}] $right $window_bottom
    soft_blockage $left $window_top $right [expr {[$box yMax] + $halo}]
}

# Report the utilization with taps
set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [placed_area $inst]}]
}
puts [format "floorplan: utilization %.2f%% with scan flops, taps and macros" \
    [expr {100.0 * $placed_area / ([$core_box dx] * double([$core_box dy]) / $dbu ** 2)}]]

write_db build/flow/2_floorplan.odb
puts "floorplan: written build/flow/2_floorplan.odb"
