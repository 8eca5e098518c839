# Held clock wire comparison

# List the clock port's net and the trunk, hub and tap nets by name
proc held_names {block} {
    set clock_port [$block findBTerm clk]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        error "no net on the clock port clk"
    }
    set names [list [[$clock_port getNet] getName]]
    foreach net [$block getNets] {
        if {[regexp {^clock_(trunk|hub|tap)_} [$net getName]]} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Decode a wire into a sorted list of its segments, vias, patches and terminals
# Each segment is written from its lower end, with the rule and the extension of each end, so that
# the list does not depend on the order in which the router wrote the paths.
proc decode_wire {wire} {
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    set rule -
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 - 3 {
                set point {}
                set rule -
            }
            4 - 5 {
                if {$opcode == 4} {
                    set next [concat [$decoder getPoint] -]
                } else {
                    set next [$decoder getPoint_ext]
                }
                if {$point ne {}} {
                    set ends [lsort [list $point $next]]
                    lappend items [list segment [[$decoder getLayer] getName] $rule {*}[join $ends]]
                }
                set point $next
            }
            6 {
                lappend items [list via [[$decoder getVia] getName] {*}[lrange $point 0 1]]
            }
            7 {
                lappend items [list via [[$decoder getTechVia] getName] {*}[lrange $point 0 1]]
            }
            8 {
                set index [$decoder getJunctionId]
                lassign $point x y
                lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] x1 y1 x2 y2
                lappend items [list patch [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}]]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend items [list iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[lrange $point 0 1]]
            }
            10 {
                lappend items [list bterm [[$decoder getBTerm] getName] {*}[lrange $point 0 1]]
            }
            11 {
                set rule [[$decoder getRule] getName]
            }
            default {
                error "unknown wire opcode $opcode in [[$wire getNet] getName]"
            }
        }
    }
    return [lsort $items]
}

# Read a database into a session database of its own
proc read_block {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "no block in $path"
    }
    return [$chip getBlock]
}

# Compare every held net's wire in both databases
proc compare_wires {before_path after_path} {
    set before [read_block $before_path]
    puts "wires: read $before_path"
    set after [read_block $after_path]
    puts "wires: read $after_path"
    set names [lsort -unique [concat [held_names $before] [held_names $after]]]
    if {![llength [lsearch -all $names clock_trunk_*]]} {
        error "no clock trunk net found"
    }
    set changed {}
    set items 0
    foreach name $names {
        set states {}
        set wires {}
        foreach block [list $before $after] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                lappend states "no net"
                lappend wires {}
            } elseif {[$net getWire] eq "NULL"} {
                lappend states "no wire"
                lappend wires {}
            } else {
                lappend states routed
                lappend wires [decode_wire [$net getWire]]
            }
        }
        if {$states ne {routed routed}} {
            lappend changed $name
            puts "wires: $name, [lindex $states 0] before, [lindex $states 1] after"
            continue
        }
        lassign $wires old new
        incr items [llength $old]
        if {$old ne $new} {
            lappend changed $name
            set removed 0
            foreach item $old {
                incr removed [expr {$item ni $new}]
            }
            set added 0
            foreach item $new {
                incr added [expr {$item ni $old}]
            }
            puts "wires: $name changed, $removed of [llength $old] items gone and $added new"
        }
    }
    puts "wires: [llength $names] held nets compared ($items wire items), [llength $changed] changed"
    return $changed
}

if {[catch {
    set changed [compare_wires $::env(WIRES_BEFORE) $::env(WIRES_AFTER)]
} message]} {
    puts "wires: FAIL, $message"
    exit 1
}
if {[llength $changed]} {
    puts "wires: FAIL, [join $changed {, }] changed"
    exit 1
}
puts "wires: PASS"
