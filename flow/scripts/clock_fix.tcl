# Clock pin slew repair on the routed database
# Sign-off holds register clock pins to 150 ps at the typical corner. The tree stage builds every
# gate clone and leaf to 0.2 ns at the slow corner (doc/plan.rst, Clock tree), but a few clones end
# up far from their registers: on flow-12's route stage the clone with the worst pins (0.149 ns)
# stood 100 to 130 um east of its four registers, in the crowded transform region. This stage
# measures every register clock pin at the typical corner on the ECO's routes, and moves each driver
# with a pin over the repair limit to the centre of its registers (below). No cell is added, and
# only the moved drivers' nets are routed again. Clock nets of two or three pins whose routes detour
# are routed again too, and a trunk or hub net whose guides detour by over 300 um gets a corridor of guides
# (flow/scripts/guides.tcl). With nothing to mend the database passes through unchanged. The stage
# fails when the repair leaves a pin slower than before.

# Measuring session: the register clock pins' slew at the typical corner, with each pin's driving
# cell, written one line a pin: slew in ns, the pin, the driving instance, its master, the clock's
# rising arrival in ns. The stage runs this file again in a session of its own for it, with
# CLOCK_FIX_MEASURE_DB naming the routed database and CLOCK_FIX_MEASURE_OUT the file written.
# The typical corner and the nominal extraction rules stand in for sign-off's, whose own extraction
# read 1.7 ps more than this one on flow-10's and flow-12's worst pins.
if {[info exists ::env(CLOCK_FIX_MEASURE_DB)]} {
    set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
    read_liberty build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
    read_db $::env(CLOCK_FIX_MEASURE_DB)
    set ::clock_tree_built 1
    read_sdc constraints/chip_eq_func.sdc
    set_propagated_clock [all_clocks]
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    # The timer sees the extraction only once it is read back as SPEF: without this step the pins read
    # the same slew on the routed database as on an unrouted one (0.060 ns at worst on flow-12's route
    # stage, against 0.126 ns on the tree stage's placement estimate).
    write_spef $::env(CLOCK_FIX_MEASURE_OUT).spef
    read_spef $::env(CLOCK_FIX_MEASURE_OUT).spef
    sta::worst_slack_cmd max

    set channel [open $::env(CLOCK_FIX_MEASURE_OUT) w]
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew 0.0
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {![string is double -strict $value]} {
                error "clock_fix: no slew at [get_full_name $pin]"
            }
            set slew [expr {max($slew, $value)}]
        }
        set iterm [sta::sta_to_db_pin $pin]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            error "clock_fix: no driver on the net of [get_full_name $pin]"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_fix: no arrival at [get_full_name $pin]"
        }
        puts $channel [format "%.4f %s %s %s %.4f" $slew [get_full_name $pin] [$driver getName] [[$driver getMaster] getName] $arrival]
        incr count
    }
    close $channel
    if {$count < 1000} {
        error "clock_fix: only $count register clock pins found"
    }
    puts "clock_fix: $count register clock pins measured at the typical corner"
    exit
}

source flow/libraries.tcl
# Detailed routing at a fixed count of threads, as in the route and ECO stages
set_thread_count 12
set input build/flow/10_eco.odb
set output build/flow/10_clock.odb
# A trial on another database names it, and may stop before routing (CLOCK_FIX_TRIAL=select)
if {[info exists ::env(CLOCK_FIX_INPUT)]} {
    set input $::env(CLOCK_FIX_INPUT)
    set output $::env(CLOCK_FIX_OUTPUT)
}
file mkdir build/flow/reports build/flow/logs build/flow/clock_fix

# The repair limit leaves 10 ps under sign-off's 150 ps for the difference between this extraction
# and sign-off's. A driver within 20 um of its registers' centre is left where it is.
set limit 0.140
if {[info exists ::env(CLOCK_FIX_LIMIT)]} {
    set limit $::env(CLOCK_FIX_LIMIT)
}
set relocate_distance 20.0

# Measure the pins in a session of its own, with the typical library
proc measure {database out} {
    exec env CLOCK_FIX_MEASURE_DB=$database CLOCK_FIX_MEASURE_OUT=$out openroad -no_init -no_splash -threads 12 -exit \
        flow/scripts/clock_fix.tcl >& build/flow/logs/clock_fix_measure.log
    set pins {}
    set channel [open $out]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {![regexp {^([0-9.]+) (\S+) (\S+) (\S+) (-?[0-9.]+)$} $line -> slew pin driver master arrival]} {
            error "clock_fix: cannot read the line '$line' of $out"
        }
        lappend pins [list $slew $pin $driver $master $arrival]
    }
    close $channel
    if {[llength $pins] < 1000} {
        error "clock_fix: $out lists only [llength $pins] register clock pins"
    }
    return $pins
}

# The mean clock arrival at each driver's pins at the typical corner
proc driver_arrival {pins} {
    set sums [dict create]
    foreach entry $pins {
        lassign $entry slew pin driver master arrival
        dict incr counts $driver
        dict set sums $driver [expr {[dict exists $sums $driver] ? [dict get $sums $driver] + $arrival : $arrival}]
    }
    return [dict map {driver sum} $sums {expr {$sum / [dict get $counts $driver]}}]
}

# The worst pin of each driver
proc driver_worst {pins} {
    set worst [dict create]
    foreach entry $pins {
        lassign $entry slew pin driver
        if {![dict exists $worst $driver] || [dict get $worst $driver] < $slew} {
            dict set worst $driver $slew
        }
    }
    return $worst
}

set pins [measure $input build/flow/clock_fix/before.txt]
set worst [driver_worst $pins]
set arrivals [driver_arrival $pins]
set over [dict filter $worst script {driver slew} {expr {$slew > $limit}}]
puts [format "clock_fix: %d register clock pins, worst %.3f ns at the typical corner, %d drivers over %.3f ns" \
    [llength $pins] [tcl::mathfunc::max {*}[dict values $worst]] [dict size $over] $limit]

read_db $input
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_fix: [$inst getName] has no output"
}

# Move each driver over the limit to the centre of its registers
# On flow-12 the worst clone (0.149 ns at the typical corner) stood 100 to 130 um east of its four
# registers, and giving three of them to the nearest sibling of the same gate, 76 um from them,
# took that sibling from 0.103 to 0.189 ns: no sibling lay near them. The driver itself therefore
# moves to its registers' centre, into room that the decap leaves when taken out, with every other
# cell locked; its input net grows by the same distance, on the stronger side of the gate.
set relocated {}
dict for {driver slew} $over {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
        error "clock_fix: no instance $driver in $input"
    }
    set sink_iterms [lmap iterm [[[output_iterm $inst] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set centre [list [expr {[tcl::mathop::+ 0.0 {*}[lmap iterm $sink_iterms {lindex [iterm_point $iterm] 0}]] / [llength $sink_iterms]}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap iterm $sink_iterms {lindex [iterm_point $iterm] 1}]] / [llength $sink_iterms]}]]
    set away [expr {[distance [inst_point $inst] $centre] / $dbu}]
    if {$away < $relocate_distance} {
        puts [format "clock_fix: %s (worst %.3f ns) stands %.1f um from the centre of its %d registers, left" \
            $driver $slew $away [llength $sink_iterms]]
        continue
    }
    lappend relocated [list $inst $centre $away $slew [llength $sink_iterms]]
}
source flow/scripts/route_fill.tcl
if {[llength $relocated]} {
    remove_decap
}
set antennas_before [check_antennas -report_file build/flow/reports/clock_fix_antennas_before.rpt]
global_route -start_incremental
set changed [dict create]
set drivers {}
if {[llength $relocated]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach entry $relocated {
        lassign $entry inst centre
        set master [$inst getMaster]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {int([lindex $centre 0] - [$master getWidth] / 2)}] \
            [expr {int([lindex $centre 1] - [$master getHeight] / 2)}]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach entry $relocated {
        lassign $entry inst centre away slew count
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed $net 1
            }
        }
        lappend drivers [$inst getName]
        puts [format "clock_fix: %s (%s, worst %.3f ns) stood %.1f um from the centre of its %d registers, now %.1f um" \
            [$inst getName] [[$inst getMaster] getName] $slew $away $count [expr {[distance [inst_point $inst] $centre] / $dbu}]]
    }
}

# Route again the clock nets of two or three pins whose routes detour
# The ECO's first round sets clock pads on its extraction and routes their nets through an
# incremental global route, which in the crowded transform region sent some of them hundreds of
# microns round (flow-10: nine pad nets, up to 0.102 pF on a clkbuf_2, the transform's buffer
# entries 0.9 ns late, 1.44 ns of skew). The detailed routes follow the global route's guides, so
# a net of two or three pins whose guides reach more than 30 um beyond its pins' box is routed
# again inside that box.
source flow/scripts/guides.tcl
set detoured 0
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]
            || [regexp {^clock_(trunk|hub)_} [$net getName]] || [dict exists $changed $net]} {
        continue
    }
    set count [llength [$net getITerms]]
    if {$count < 2 || $count > 3} {
        continue
    }
    set reach [guide_reach $net]
    if {$reach < 0} {
        incr unguided
    } elseif {$reach > 30.0} {
        dict set changed $net 1
        incr detoured
        puts [format "clock_fix: %s, guides reaching %.1f um beyond its pins, routed again" [$net getName] $reach]
    }
}
if {$unguided} {
    puts "clock_fix: $unguided clock nets of two or three pins have no guides, so their routes were not judged"
}
puts "clock_fix: $detoured detoured clock nets to route again"
# The trunk and hub nets are routed again below whenever the stage routes; one whose guides detour by
# over 300 um is a reason to route (flow/scripts/guides.tcl, guard_clock_guides).
set clock_detours 0
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|hub)_} [$net getName]] && [guide_reach $net] > 300.0} {
        incr clock_detours
        puts [format "clock_fix: %s, guides reaching %.1f um beyond its pins" [$net getName] [guide_reach $net]]
    }
}
if {![dict size $changed] && !$clock_detours} {
    if {[tcl::mathfunc::max {*}[dict values $worst]] > 0.150} {
        puts "clock_fix: a register clock pin is over sign-off's 0.150 ns and nothing could be repaired"
    }
    file copy -force $input $output
    puts "clock_fix: nothing to repair, written $output"
    exit
}

if {[info exists ::env(CLOCK_FIX_TRIAL)] && $::env(CLOCK_FIX_TRIAL) eq "select"} {
    puts "clock_fix: trial stopped before routing"
    exit
}
# Route the clock trunk, hub and core reset-tree nets again, as every ECO round does
# A session's detailed route on flow-12's routed database stopped with DRT-1231 on a reset-tree
# pin (u_scheduler/ahead[443] RESET_B) that nothing here had touched; the ECO rounds met the same
# on flow-9 and flow-10 and route these nets again each time (flow/scripts/eco_round.tcl).
set held_nets {}
foreach net [$block getNets] {
    if {[regexp {^(clock_(trunk|hub)_.*|core_reset_tree_[0-9]+)$} [$net getName]]} {
        lappend held_nets $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "clock_fix: [llength $held_nets] trunk, hub and reset-tree nets routed again"

foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source flow/scripts/overflow.tcl
set overflow [global_route_overflow [list global_route -end_incremental -allow_congestion \
    -congestion_report_file build/flow/reports/clock_fix_congestion.rpt]]
puts "clock_fix: [dict size $changed] nets routed again, [llength $relocated] drivers moved, overflow $overflow after the incremental global route"

# Each changed net must have guides that stay near its pins
# On flow-11's first ECO the incremental route gave new clock nets in the transform region detours
# of several hundred microns (69 guide boxes on one pad net), and on flow-10's revision B layout it
# left some changed nets with no guide. A net whose guides reach more than 20 um beyond its pins'
# box, or that has none, gets guides on met1 to met4 over the global-route cells that its pins span
# in their place, which keeps its wire inside that box.
foreach net [dict keys $changed] {
    set guides [$net getGuides]
    set beyond [guide_reach $net]
    if {$beyond >= 0 && $beyond <= 20.0} {
        puts [format "clock_fix: %s, %d guide boxes, reaching %.1f um beyond its pins" [$net getName] [llength $guides] $beyond]
        continue
    }
    box_guides $net
    puts [format "clock_fix: %s, %d guide boxes %s, given guides over its pins' cells" [$net getName] [llength $guides] \
        [expr {$beyond < 0 ? "" : [format "reaching %.1f um beyond its pins" $beyond]}]]
}
guard_clock_guides clock_fix 300.0

if {[llength $relocated]} {
    fill_with_decap [scheduler_area clock_fix]
    global_connect
}
set drc_report build/flow/reports/clock_fix_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 24 -verbose 1
set violations [drt::detailed_route_num_drvs]
set unrouted [lmap net [concat [dict keys $changed] $held_nets] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    error "clock_fix: [llength $unrouted] nets left without a wire: [join [lrange $unrouted 0 9] {, }]"
}
set antennas [check_antennas -report_file build/flow/reports/clock_fix_antennas.rpt]
puts "clock_fix: $violations router violations, $antennas antenna violations (the ECO's database had $antennas_before)"

# Mend any net that the new routes took over the antenna ratio
# Decap is taken out for the diodes and put back before routing, as in the ECO rounds; the nets that
# took a diode are routed again. At most two passes; more violations than the ECO left stop the stage.
for {set pass 1} {$antennas > $antennas_before && $pass <= 2} {incr pass} {
    remove_decap
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] 1
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    check_placement -verbose
    set diode_nets [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set diode_nets [$net getName] $net
                }
            }
        }
    }
    foreach net [dict values $diode_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    fill_with_decap [scheduler_area clock_fix]
    global_connect
    detailed_route -output_drc build/flow/reports/clock_fix_drc_antenna_$pass.rpt -droute_end_iter 24 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file build/flow/reports/clock_fix_antennas.rpt]
    puts "clock_fix: antenna pass $pass, [dict size $diode_nets] nets took diodes, $violations router violations, $antennas antenna violations"
}
if {$antennas > $antennas_before} {
    error "clock_fix: $antennas nets over the antenna ratio after routing, $antennas_before before, in build/flow/reports/clock_fix_antennas.rpt"
}
write_db $output
puts "clock_fix: written $output"

# Measure the repaired database and report the stage on its extraction
set after [measure $output build/flow/clock_fix/after.txt]
set worst_after [driver_worst $after]
set worst_now [tcl::mathfunc::max {*}[dict values $worst_after]]
puts [format "clock_fix: after the repair, worst %.3f ns at the typical corner" $worst_now]
foreach name $drivers {
    puts [format "clock_fix:   %s now at %.3f ns" $name [dict get $worst_after $name]]
}
exec env EXTRACT_DB=$output EXTRACT_PREFIX=build/flow/clock_fix/after \
    openroad -no_init -no_splash -threads 12 -exit flow/scripts/extract.tcl >& build/flow/logs/clock_fix_extract.log
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/clock_fix/after_$corner.spef
}
report_stage clock_fix $overflow $violations
# A repair that leaves a pin slower than before stops the stage; a pin still over 150 ps is named,
# and sign-off's clocks check judges it.
set worst_before [tcl::mathfunc::max {*}[dict values $worst]]
if {$worst_now > $worst_before} {
    file delete $output
    error [format "clock_fix: the repair left a register clock pin at %.3f ns at the typical corner, against %.3f ns before" $worst_now $worst_before]
}
if {$worst_now > 0.150} {
    puts [format "clock_fix: a register clock pin is still at %.3f ns at the typical corner, over sign-off's 0.150 ns" $worst_now]
}
