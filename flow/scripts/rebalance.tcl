# Core clock leaf balance after the tree stage

# The tree stage pads the early leaves on placement parasitics. On flow-9's global routes those
# leaves spread from 3.106 to 3.623 ns at the slow corner, and once routed from 2.987 to 3.671 ns,
# against 0.6 ns of skew: the latest were transform entries behind three pads that the placement
# estimate had asked for. These procedures set the pads again on later parasitics, adding pads in
# front of early leaves and taking them off late ones. The global-route stage and the ECO's first
# round use them.

set rebalance_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set rebalance_pad_delay 0.28
set rebalance_count 0
set rebalance_new [dict create]
set rebalance_nets {}

# Latest slow arrival of the core clock's rising edge at a pin, or an empty string
proc rebalance_arrival {pin edge} {
    set clock [sta::find_clock core_clk]
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ core_clk \S+ \(clock prop\)} [$path tag]]} {
            set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
            if {$latest eq {} || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    return $latest
}

# Mean slow arrival at the register clock pins of each leaf, with the leaf's database instance
# A leaf is the cell that drives core clock register pins. An SRAM clock pin counts on its falling
# edge, from half the period.
proc rebalance_leaves {} {
    sta::worst_slack_cmd max
    set times [dict create]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
            set latest [rebalance_arrival $pin $edge]
            if {$latest eq {}} {
                error "balance: no slow core_clk arrival at [get_full_name $pin]"
            }
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} {
                error "balance: [get_full_name $pin] has [llength $driver] drivers"
            }
            dict lappend times [sta::sta_to_db_inst [get_cells -of_objects $driver]] $latest
        }
    }
    set leaves {}
    dict for {inst list} $times {
        lappend leaves [list $inst [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
    }
    return [lsort -real -index 1 $leaves]
}

# Measure the mean delay of the pads right in front of leaves
# The tree stage takes 0.28 ns for a pad; flow-8's sign-off timed its pads at 0.17 to 0.21 ns at the
# slow corner, so a pad count from the nominal figure overshoots.
proc rebalance_measure_pad {leaves} {
    set delays {}
    foreach entry $leaves {
        set pad [rebalance_last_pad [lindex $entry 0]]
        if {$pad eq "NULL"} {
            continue
        }
        set input [rebalance_arrival [sta::find_pin [$pad getName]/A] rise]
        set output [rebalance_arrival [sta::find_pin [$pad getName]/X] rise]
        if {$input ne {} && $output ne {}} {
            lappend delays [expr {$output - $input}]
        }
    }
    if {[llength $delays] < 10} {
        error "balance: only [llength $delays] pads in front of leaves could be timed"
    }
    set ::rebalance_pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "balance: %d pads timed, %.3f ns each on average" [llength $delays] $::rebalance_pad_delay]
}

# Clock input of a leaf: a buffer's A or a clock gate's CLK
proc rebalance_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "balance: [$inst getName] has no clock input"
}

# Pad buffer right in front of a leaf, or NULL
# Only a pad whose output net feeds this leaf alone can be taken off.
proc rebalance_last_pad {inst} {
    set net [[rebalance_input $inst] getNet]
    if {[llength [$net getITerms]] != 2} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^clock_(re)?pad_[0-9]+_buffer$} [$driver getName]]} {
            return $driver
        }
    }
    return NULL
}

# Add pads in front of a leaf
proc rebalance_add {inst count} {
    set block [ord::get_db_block]
    set input [rebalance_input $inst]
    set net [$input getNet]
    $input disconnect
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set name clock_repad_[incr ::rebalance_count]
        while {[$block findNet $name] ne "NULL"} {
            set name clock_repad_[incr ::rebalance_count]
        }
        set pad [odb::dbInst_create $block $::rebalance_master ${name}_buffer]
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$pad findITerm X] connect $net
        lappend ::rebalance_nets $net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        dict set ::rebalance_new ${name}_buffer 1
    }
    $input connect $net
}

# Take pads off in front of a leaf; returns how many were taken
# With held set, a pad whose input is on a held clock net stays. Each net that gains the leaf's
# input is recorded, since its pins change while its driver does not move.
proc rebalance_remove {inst count held} {
    set input [rebalance_input $inst]
    set taken 0
    while {$taken < $count && [set pad [rebalance_last_pad $inst]] ne "NULL"} {
        set pad_net [$input getNet]
        set upstream [[$pad findITerm A] getNet]
        if {$held && [rebalance_held $upstream]} {
            break
        }
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $input connect $upstream
        lappend ::rebalance_nets $upstream
        incr taken
    }
    return $taken
}

# Whether a net is one of the held clock nets: the clock port's, a trunk, hub or tap net
proc rebalance_held {net} {
    return [expr {[regexp {^clock_(trunk|hub|tap)_} [$net getName]] || [llength [$net getBTerms]]}]
}

# Target arrival of the leaves
# Only a padded leaf can be made earlier, so the latest leaf without a pad sets the window's top,
# and the target lies half a pad below it. On flow-9's global routes 114 of 2,923 leaves had no pad.
proc rebalance_target {leaves} {
    set latest {}
    foreach entry $leaves {
        lassign $entry inst arrival
        if {[rebalance_last_pad $inst] eq "NULL" && ($latest eq {} || $arrival > $latest)} {
            set latest $arrival
        }
    }
    if {$latest eq {}} {
        set latest [lindex $leaves end 1]
    }
    return [expr {$latest - $::rebalance_pad_delay / 2}]
}

# Pad each leaf toward the target; returns the pads added and taken off
# With held set, no pad is added or taken off on a held clock net, since that would change the
# net's wires.
proc rebalance_apply {leaves target {held 0}} {
    set added 0
    set removed 0
    set skipped 0
    foreach entry $leaves {
        lassign $entry inst arrival
        set count [expr {round(($target - $arrival) / $::rebalance_pad_delay)}]
        if {$count == 0} {
            continue
        }
        if {$count > 0} {
            if {$held && [rebalance_held [[rebalance_input $inst] getNet]]} {
                incr skipped
                continue
            }
            rebalance_add $inst $count
            incr added $count
        } else {
            incr removed [rebalance_remove $inst [expr {-$count}] $held]
        }
    }
    return [list $added $removed $skipped]
}

# Legalize this session's new pads with every other cell locked
proc rebalance_legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::rebalance_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
