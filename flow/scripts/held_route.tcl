# Routing with the clock wires held

# The detailed router takes up the wires of untouched neighbours in its repair passes, the clock
# trunk and hub nets among them, whatever their wire type or dont_touch setting: on flow-9's route
# database, with three nets to route and guides unchanged, its first pass found 2,443 violations
# and it rewrote 71 of the 138 clock nets. held_route therefore turns the wire of every net that
# keeps one into special wires of the same shapes, which the router neither moves nor routes,
# routes the nets without a wire, and copies only their wires back.
# The router stopped in dbITerm::setAccessPoint when it wrote access points with special nets in
# the database, so it runs with -no_pin_access on access points computed beforehand. Pin access
# and routing in one session stopped on a pin without access point (DRT-1231 on
# u_scheduler/ahead[443]/RESET_B, flow-9), while the same access points read from a database in a
# new session served, so each runs in a session of its own and the wires are copied back.

# Sourced in a session, this file defines held_route. Run as a script with HELD_ROUTE_STEP set,
# it is one of the sessions that held_route starts.

# List the names of the clock nets that are held always
proc held_clock_names {block} {
    set clock_port [$block findBTerm clk]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        error "held: no net on the clock port clk"
    }
    set names [dict create [[$clock_port getNet] getName] 1]
    foreach net [$block getNets] {
        if {[regexp {^clock_(trunk|hub|tap)_} [$net getName]]} {
            dict set names [$net getName] 1
        }
    }
    return $names
}

# List the shapes of a wire, one list for each shape
# Segments and vias come from the path iterator. Patches do not, so they are read from the
# encoding, where each holds four offsets from the last point.
proc held_wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$path_shape cget -point]
                lappend shapes [list via $via [$point x] [$point y]]
            } else {
                set box [$shape getBox]
                lappend shapes [list wire [$path_shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            4 {
                set point [$decoder getPoint]
            }
            5 {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            8 {
                if {$point eq {}} {
                    error "held: a patch before any point in the wire of [[$wire getNet] getName]"
                }
                set index [$decoder getJunctionId]
                lassign $point x y
                lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] x1 y1 x2 y2
                lappend shapes [list wire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $shapes
}

# Decode a wire into its items in order, naming layers, vias and terminals
proc held_wire_items {wire} {
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 - 3 {
                lappend items [list path $opcode [$decoder getWireType]]
            }
            4 {
                lappend items [list point [[$decoder getLayer] getName] {*}[$decoder getPoint]]
            }
            5 {
                lappend items [list point [[$decoder getLayer] getName] {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend items [list via [[$decoder getVia] getName]]
            }
            7 {
                lappend items [list via [[$decoder getTechVia] getName]]
            }
            8 {
                lappend items [list patch [[$decoder getLayer] getName] \
                    {*}[lmap i {0 1 2 3} {$wire getData [expr {[$decoder getJunctionId] + $i}]}]]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend items [list iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            10 {
                lappend items [list bterm [[$decoder getBTerm] getName]]
            }
            11 {
                lappend items [list rule [[$decoder getRule] getName]]
            }
            default {
                error "held: unknown wire opcode $opcode in [[$wire getNet] getName]"
            }
        }
    }
    return $items
}

# Hold the wires of the given nets as special wires
# The router gives a special wire only the spacing of its layer, so a net with a non-default rule
# keeps its wider spacing through a second box around each segment, grown by the difference. The
# router also stops on a special net's route guides (DRT-0218), so they are kept aside and taken off.
proc held_hold_nets {nets} {
    set shapes 0
    foreach net $nets {
        set wire [$net getWire]
        set margins [dict create]
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            foreach layer [[[ord::get_db] getTech] getLayers] {
                if {[$layer getType] ne "ROUTING" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
                    continue
                }
                set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$margin > 0} {
                    dict set margins $layer $margin
                }
            }
        }
        set special_wire [odb::dbSWire_create $net ROUTED]
        foreach shape [held_wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
                if {[dict exists $margins $layer]} {
                    set margin [dict get $margins $layer]
                    odb::dbSBox_create $special_wire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                        [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
                    incr shapes
                }
            }
            incr shapes
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        dict set ::held_kept [$net getName] [list $net $wire $guides]
    }
    return $shapes
}

# Give every held net its own wire and guides back
proc held_release_nets {} {
    dict for {name kept} $::held_kept {
        lassign $kept net wire guides
        if {[$net getWire] ne "NULL"} {
            error "held: the router gave the held net $name a wire"
        }
        foreach special_wire [$net getSWires] {
            odb::dbSWire_destroy $special_wire
        }
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
            set box [odb::new_Rect $x1 $y1 $x2 $y2]
            set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
            odb::delete_Rect $box
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $connected
        }
    }
    set ::held_kept [dict create]
}


# The nets of a router report's violations, by name
proc held_report_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set names $name 1
                }
            }
        } elseif {![regexp {^(violation type: .+|\s*bbox = .+ on Layer \S+|\s*)$} $line]} {
            error "held: unknown line in $report: $line"
        }
    }
    return [dict keys $names]
}

# List the nets without a wire that have two terminals or more
proc held_unrouted_names {block} {
    set names [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
                || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {![llength [$net getGuides]]} {
            error "held: [$net getName] has neither a wire nor route guides"
        }
        dict set names [$net getName] 1
    }
    return $names
}

# Route every net without a wire, with every other wire held
# The nets to route must have their guides, as after global_route -end_incremental. The sessions
# work in FOLDER and the router's reports go to REPORT_PREFIX_N.rpt for pass N. A wire beside a
# terminal was routed around the access point that the terminal had then, and a held one can leave
# a spacing violation or short there that no new route avoids: on flow-9's route database, 600
# nets routed so left 135 on met1, each beside a terminal. Each pass with violations is therefore
# followed by one in which the other nets of those violations lose their wires and are routed
# again, except the clock port's net and the trunk, hub and tap nets. A net that keeps its wire
# is never left free: a free net with a wire on u_scheduler/ahead[443]/RESET_B stopped the router
# (DRT-1231, flow-9). Each pass runs in a session of its own, since a second detailed_route in one
# session found more violations than the first and a third stopped with DRT-0053.
# Returns the router's violation count, and fails if violations are left after the last pass, a
# net is left without a wire, or a clock net held always lost a wire item.
proc held_route {report_prefix {folder build/flow/held} {threads 12} {passes 3}} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    set clock_names [held_clock_names $block]
    set routed_names [held_unrouted_names $block]
    set clock_items [dict create]
    foreach name [dict keys $clock_names] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            dict set clock_items $name [held_wire_items [$net getWire]]
        }
    }
    puts [format "held: %d nets to route, %d clock nets held with their wires" [dict size $routed_names] \
        [dict size $clock_items]]
    if {![dict size $routed_names]} {
        return 0
    }
    file mkdir $folder
    write_db $folder/input.odb

    # Compute pin access, then route in passes, each in a session of its own
    set cleared [dict create]
    set source $folder/access.odb
    for {set pass 0} {$pass <= $passes} {incr pass} {
        set channel [open $folder/clear.txt w]
        foreach name [dict keys $cleared] {
            puts $channel [list $name]
        }
        close $channel
        set step [expr {$pass ? "route" : "access"}]
        file delete $folder/result.txt
        if {[catch {exec env HELD_ROUTE_STEP=$step HELD_ROUTE_FOLDER=$folder HELD_ROUTE_SOURCE=$source \
                HELD_ROUTE_PASS=$pass HELD_ROUTE_REPORT=${report_prefix}_$pass.rpt \
                openroad -no_init -no_splash -threads $threads -exit $::held_route_script \
                >& $folder/${step}_$pass.log} message]} {
            error "held: the $step session failed ($message), see $folder/${step}_$pass.log"
        }
        if {!$pass} {
            puts [format "held: pin access done, %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
            continue
        }
        set channel [open $folder/result.txt]
        set result [string trim [read $channel]]
        close $channel
        if {![regexp {^violations ([0-9]+)$} $result -> violations]} {
            error "held: unreadable result in $folder/result.txt"
        }
        set source $folder/routed_$pass.odb
        puts [format "held: pass %d, %d router violations, %.1f s" $pass $violations \
            [expr {([clock milliseconds] - $start) / 1000.0}]]
        if {!$violations || $pass == $passes} {
            break
        }
        set more 0
        foreach name [held_report_nets ${report_prefix}_$pass.rpt] {
            if {![dict exists $clock_names $name] || [dict exists $routed_names $name]} {
                incr more [expr {![dict exists $cleared $name]}]
                dict set cleared $name 1
            }
        }
        puts "held: pass $pass, [dict size $cleared] nets to route again in the next pass, $more of them new"
    }

    # Copy the wires of the routed and cleared nets back
    set database [odb::dbDatabase_create]
    odb::read_db $database $source
    set routed [[$database getChip] getBlock]
    set unrouted {}
    set copied 0
    foreach name [lsort -unique [concat [dict keys $routed_names] [dict keys $cleared]]] {
        set net [$block findNet $name]
        set source_net [$routed findNet $name]
        if {$net eq "NULL" || $source_net eq "NULL"} {
            odb::dbDatabase_destroy $database
            error "held: no net $name in both databases"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[$source_net getWire] eq "NULL"} {
            lappend unrouted $name
            continue
        }
        set wire [odb::dbWire_create $net]
        $wire append [$source_net getWire]
        if {[held_wire_items $wire] ne [held_wire_items [$source_net getWire]]} {
            odb::dbDatabase_destroy $database
            error "held: the wire of $name changed as it was copied back"
        }
        incr copied
    }

    # Check the result
    set changed {}
    dict for {name items} $clock_items {
        set net [$routed findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [held_wire_items [$net getWire]] ne $items} {
            lappend changed $name
        }
    }
    odb::dbDatabase_destroy $database
    if {[llength $changed]} {
        error "held: the wires of [join $changed {, }] changed"
    }
    if {$violations} {
        error "held: $violations router violations left after $passes passes, see ${report_prefix}_$pass.rpt"
    }
    if {[llength $unrouted]} {
        error "held: [llength $unrouted] nets left without a wire ([join [lrange $unrouted 0 9] {, }])"
    }
    puts [format "held: %d wires copied back, %d clock wires unchanged, %.1f s in all" $copied \
        [dict size $clock_items] [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $violations
}

set ::held_route_script [file normalize [info script]]

if {![info exists ::env(HELD_ROUTE_STEP)]} {
    return
}

set folder $::env(HELD_ROUTE_FOLDER)

# Compute pin access
if {$::env(HELD_ROUTE_STEP) eq "access"} {
    read_db $folder/input.odb
    pin_access
    write_db $folder/access.odb
    exit
}

# Take the wires of the nets to route again
read_db $::env(HELD_ROUTE_SOURCE)
set block [ord::get_db_block]
set channel [open $folder/clear.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
        continue
    }
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} {
        error "held: no net [lindex $line 0] in $::env(HELD_ROUTE_SOURCE)"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $channel

# Hold every other wire
held_unrouted_names $block
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
    }
}
set ::held_kept [dict create]
set shapes [held_hold_nets $nets]
puts "held: [llength $nets] nets held with $shapes special shapes"

# Route
detailed_route -no_pin_access -output_drc $::env(HELD_ROUTE_REPORT) -droute_end_iter 24 -verbose 1
held_release_nets
set violations [drt::detailed_route_num_drvs]
write_db $folder/routed_$::env(HELD_ROUTE_PASS).odb
set channel [open $folder/result.txt w]
puts $channel "violations $violations"
close $channel
