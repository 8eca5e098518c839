# Register clock pin slew at the typical corner, with each pin's driving cell, for the clock_fix stage
# Environment: CLOCK_FIX_DB, the routed database; CLOCK_FIX_OUT, the file written, one line a pin:
# slew in ns, the pin, the driving instance, its master, the clock's rising arrival in ns.
# The typical corner and the nominal extraction rules stand in for sign-off's, whose own extraction
# read 1.7 ps more than this one on flow-10's and flow-12's worst pins.

foreach name {CLOCK_FIX_DB CLOCK_FIX_OUT} {
    if {![info exists ::env($name)]} {
        error "clock_fix: $name is not set"
    }
}
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(CLOCK_FIX_DB)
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
write_spef $::env(CLOCK_FIX_OUT).spef
read_spef $::env(CLOCK_FIX_OUT).spef
sta::worst_slack_cmd max

set channel [open $::env(CLOCK_FIX_OUT) w]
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
