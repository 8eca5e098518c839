# Timing and antenna ECO on the routed database
# Restores the first-grant reserve and mends any setup or hold miss left by routing, on extracted
# parasitics, and puts diodes on the nets that the detailed routes left over the antenna ratio.
# Only new and resized cells move, and only their nets are routed again, in one detailed routing
# pass for both changes.

source flow/libraries.tcl
# Detailed routing runs alone, on 12 of the 15 cores, at a fixed count so that runs repeat
set_thread_count 12
read_db build/flow/10_route.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/route_fill.tcl
file mkdir build/flow/reports build/flow/eco
set block [ord::get_db_block]

# Extract each corner with its own rules, in a session of its own on a copy of the database
# Extraction in this session would rewrite the router's patches, which the detailed router then
# rejects (DRT-1010 on flow-4).
proc extract_corners {name} {
    write_db build/flow/eco/$name.odb
    exec env EXTRACT_DB=build/flow/eco/$name.odb EXTRACT_PREFIX=build/flow/eco/$name \
        openroad -no_init -no_splash -threads 12 -exit flow/scripts/extract.tcl >& build/flow/logs/eco_extract_$name.log
    foreach corner {slow fast} {
        read_spef -corner $corner build/flow/eco/${name}_$corner.spef
    }
}

# Free the gaps for resized and new cells
# Decap and fill leave no room beside a cell; they are placed again after the change. They go
# before extraction: destroying cells after it left the parasitics inconsistent (EST-0104).
remove_decap

# Record each cell's master and place
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

set before [cell_states]

# Repair antennas on the detailed routes
# The diodes are new cells, so their nets are routed again with the timing changes below. The
# margin is 50%, since on flow-4 a round at 30% left 8 of 71 nets over the ratio, and each further
# round costs a detailed routing pass of about an hour; what is left is reported, not repaired.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set antennas_routed [check_antennas -report_file build/flow/reports/eco_antennas_routed.rpt]
puts "eco: $antennas_routed antenna violations on the detailed routes"
if {$antennas_routed} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 50
    check_placement -verbose
}

# Extract after the diodes are in, since cells added after it also left the parasitics
# inconsistent (EST-0104, seen in a scratch run with global-route parasitics)
extract_corners before
report_stage eco_before 0 0
global_route -start_incremental

# Repair setup in the functional mode with the scheduler's reserve
# Sign-off's functional mode holds scan_en and test_mode at 0. With them free, paths from rst_n
# through the reset synchronizer's test bypass, which no repair can mend, held repair_timing in its
# first pass for over 20 minutes in flow-3's global-route stage.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source flow/scheduler_reserve.tcl
repair_timing -setup -setup_margin 0.05 -max_passes 200 -verbose
set_clock_uncertainty -setup 0.4 $scheduler_clocks

# Repair hold with the scan inputs free again, so that shift paths are mended too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize the changed cells only
# Every unchanged cell is locked while the legalizer runs, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that the change added, resized or moved, and take the wires off their nets
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed 0
dict for {name net} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed_cells cells added, resized or moved, $removed removed, [dict size $changed_nets] nets to route again"

# Route the changed nets
# Congestion left by the incremental global route is counted and left to the detailed router, which
# reports what it cannot mend. The count takes the edges on routing layers, as the global stage does.
set congestion_report build/flow/reports/eco_congestion.rpt
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set overflow [regexp -all -line {^\s*bbox = .* on Layer met[0-9]} [read $channel]]
    close $channel
}
puts "eco: $overflow congested edges after the incremental global route"
fill_with_decap [scheduler_area eco]
global_connect
detailed_route -output_drc build/flow/reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file build/flow/reports/eco_antennas.rpt]
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations, $antennas antenna violations"

write_db build/flow/10_eco.odb
puts "eco: written build/flow/10_eco.odb"

# Report on fresh extraction
extract_corners after
report_stage eco $overflow $violations
