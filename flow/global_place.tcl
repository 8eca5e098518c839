# Global placement

source flow/libraries.tcl
read_db build/flow/4_scan_swap.odb
source flow/timing_setup.tcl

# Drop synthesis buffers so that repair can buffer by distance
remove_buffers

# Place at 60% density
global_placement -density 0.60

# Thin out the scheduler where it landed
# A partial blockage over the middle of its cells, sized for them and 300 more at 40%, keeps the loop
# below the 60% of its neighbours, so the first-grant change can later be placed beside it.
# The placer fills a partial blockage to well under its stated figure, so 80% is asked for here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Middle of the scheduler's cells, their count and area
proc scheduler_middle {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match u_scheduler/* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu ** 2}]
        }
    }
    set count [llength $xs]
    return [list [lindex [lsort -integer $xs] [expr {$count / 2}]] [lindex [lsort -integer $ys] [expr {$count / 2}]] \
        $count $area]
}

# Place again until the middle lies in the inner half of its thinned area
# The blockage pushes scheduler cells out, and the middle moved 270 um west of the first one on a
# run at this netlist, out of the area. Each pass centres the area on the last middle.
lassign [scheduler_middle] centre_x centre_y count scheduler_area
set side [expr {sqrt($scheduler_area * (1.0 + 300.0 / $count) / 0.40) * $dbu}]
for {set pass 1} {1} {incr pass} {
    set box [lmap value [list [expr {$centre_x - $side / 2}] [expr {$centre_y - $side / 2}] \
        [expr {$centre_x + $side / 2}] [expr {$centre_y + $side / 2}]] {format %.3f [expr {$value / $dbu}]}]
    create_blockage -region $box -max_density 80
    global_placement -skip_initial_place -density 0.60
    lassign [scheduler_middle] middle_x middle_y
    set offset [expr {max(abs($middle_x - $centre_x), abs($middle_y - $centre_y)) / $dbu}]
    puts [format "global_place: pass %d, scheduler middle %.1f um from the centre of its area" $pass $offset]
    if {$offset <= $side / $dbu / 4} {
        break
    }
    if {$pass == 4} {
        error "global_place: the scheduler's middle stays [format %.1f $offset] um from its thinned area's centre"
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} {
            odb::dbBlockage_destroy $blockage
        }
    }
    set centre_x $middle_x
    set centre_y $middle_y
}

# Record the scheduler's area and take its blockage away
# The legalizer would treat a partial blockage as a full one.
odb::dbStringProperty_create $block scheduler_area $box
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
set inside 0
set inside_area 0.0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getType] eq "CORE" && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside_area [expr {$inside_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        incr inside [string match u_scheduler/* [$inst getName]]
    }
}
puts [format "global_place: scheduler area %s um holds %d of %d scheduler cells at %.0f%% density" \
    $box $inside $count [expr {100.0 * $inside_area / (double($x1 - $x0) * ($y1 - $y0))}]]
estimate_parasitics -placement

# Report the utilization at the first placement
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu ** 2}]
}
set core_box [$block getCoreArea]
puts [format "global_place: utilization %.2f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $placed_area / ([$core_box dx] * double([$core_box dy]) / $dbu ** 2)}]]
report_worst_slack -max
report_tns

write_db build/flow/5_global_place.odb
puts "global_place: written build/flow/5_global_place.odb"
