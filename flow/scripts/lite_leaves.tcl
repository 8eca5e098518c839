# Lite clock leaves

# Move far sinks of the tree builder's leaves to the nearest leaf
# The builder fills each leaf up to a sink count, so a register beside a full leaf can be given to
# one 400 um away, whose long wire then slews over 150 ps at tt. A register is moved only to a leaf
# of the same level, so its insertion delay changes by that wire alone.
set leaf_reach [expr {150 * $dbu}]
set leaf_drivers {}
foreach net [$block getNets] {
    if {![string match clknet_*_s_axil_aclk [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaf_drivers [list $net {*}[lrange [$driver getAvgXY] 1 2]]
    }
}
proc leaf_distance {x1 y1 x2 y2} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set moved 0
foreach leaf $leaf_drivers {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        lassign [lrange [$iterm getAvgXY] 1 2] sink_x sink_y
        set distance [leaf_distance $sink_x $sink_y $driver_x $driver_y]
        if {$distance <= $leaf_reach} {
            continue
        }
        set best $net
        set best_distance $distance
        foreach other $leaf_drivers {
            lassign $other other_net other_x other_y
            set other_distance [leaf_distance $sink_x $sink_y $other_x $other_y]
            if {$other_distance < $best_distance} {
                set best $other_net
                set best_distance $other_distance
            }
        }
        if {$best ne $net} {
            puts [format "lite leaves: %s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
                [$net getName] [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}
puts "lite leaves: $moved registers moved to a nearer leaf"
