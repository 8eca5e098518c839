# Hand-off views of one corner

# Read only this corner's libraries
# With both corners loaded, a timing model of the fast corner takes the slow clock-to-output
# delays, which would hide hold misses at the parent level.
set corner $::env(VIEW_CORNER)
set source build/flow
if {[info exists ::env(VIEW_SOURCE)]} {
    set source $::env(VIEW_SOURCE)
}
set out build/handoff
if {[info exists ::env(VIEW_OUT)]} {
    set out $::env(VIEW_OUT)
}
set library [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set_thread_count 4
define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib
read_liberty -corner $corner build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $source/11_final.odb
set ::clock_tree_built 1
# Read the functional constraints without the port drivers
# write_timing_model counts a clock port's driving cell into every arc, so the parent level would
# read hold from the model better than from flat timing. The parent applies its own drivers.
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/chip_eq_func.sdc
rename set_driving_cell {}
rename sta_set_driving_cell set_driving_cell
read_spef -corner $corner $source/11_final_$corner.spef
file mkdir $out

# Write the timing model
# The model is written from the functional constraints with propagated clocks.
write_timing_model -scene $corner -library_name chip_eq_$corner $out/chip_eq_$corner.lib
puts "views: written $out/chip_eq_$corner.lib"

# Write the abstract and the pin order once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/chip_eq.lef
    set channel [open $out/chip_eq_pins.csv w]
    puts $channel "port,direction,edge,x_um,y_um,layer"
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set edge [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : \
                    $y <= [$die yMin] + 1000 ? "south" : $y >= [$die yMax] - 1000 ? "north" : "inside"}]
                puts $channel [format "%s,%s,%s,%.3f,%.3f,%s" [$bterm getName] [string tolower [$bterm getIoType]] \
                    $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$box getTechLayer] getName]]
            }
        }
    }
    close $channel
    puts "views: written $out/chip_eq.lef and chip_eq_pins.csv"

    # Write constraints that stand on their own
    # The project's constraints take each clock's port budget from the register nearest its mean
    # arrival, found at run time by a procedure of the sign-off tool. The delivered copy names the register
    # that this layout gave in the functional mode, for both modes.
    set references {}
    foreach {key pin} [array get ::clock_arrival::chosen] {
        lassign [split $key ,] clock label
        dict set references $clock [string map {[ \\[ ] \\]} $label]
    }
    foreach clock {core_clk lite_clk} {
        if {![dict exists $references $clock]} {
            error "views: no reference register found for $clock"
        }
    }
    set channel [open constraints/chip_eq_common.sdc]
    set text [read $channel]
    close $channel
    set built "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n    set_propagated_clock \[all_clocks\]\n}"
    if {[string first $built $text] < 0} {
        error "views: constraints/chip_eq_common.sdc does not propagate its clocks as expected"
    }
    set text [string map [list $built {set_propagated_clock [all_clocks]}] $text]
    set replaced 0
    set lines {}
    foreach line [split $text "\n"] {
        if {$line eq "source /opt/signoff/sdc.tcl"} {
            incr replaced
            continue
        }
        foreach {variable clock} {core_outside core_clk lite_outside lite_clk} {
            if {$line eq "set $variable \[at_mean_arrival $clock\]"} {
                set line "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
                incr replaced
            }
        }
        lappend lines $line
    }
    if {$replaced != 3} {
        error "views: $replaced of the 3 port budget lines found in constraints/chip_eq_common.sdc"
    }
    set channel [open $out/chip_eq_common.sdc w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    foreach mode {func shift} {
        set channel [open constraints/chip_eq_$mode.sdc]
        set text [read $channel]
        close $channel
        set from "source constraints/chip_eq_common.sdc"
        if {[string first $from $text] < 0} {
            error "views: constraints/chip_eq_$mode.sdc does not source the common constraints"
        }
        set channel [open $out/chip_eq_$mode.sdc w]
        puts -nonewline $channel [string map [list $from {source [file join [file dirname [info script]] chip_eq_common.sdc]}] $text]
        close $channel
    }
    puts "views: written $out/chip_eq_func.sdc, chip_eq_shift.sdc and chip_eq_common.sdc"
}
