# Clock pin slew at the typical corner

set database $::env(CLOCK_SLEW_DB)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/chip_eq_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Estimate the wires, or extract them once routed
# Sign-off holds register clock pins to 150 ps at the typical corner. The flow's own limit at the
# slow corner (0.2 ns) keeps them near 125 ps, so a pin over 150 ps here means the tree is wrong.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Read the slew at every register clock pin
set slews {}
foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value]} {
            puts "clock_slew: FAIL, no slew at [get_full_name $pin]"
            exit 1
        }
        set slew [expr {max($slew, $value)}]
    }
    lappend slews [list $slew [get_full_name $pin]]
}
if {[llength $slews] < 1000} {
    puts "clock_slew: FAIL, only [llength $slews] register clock pins found"
    exit 1
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews {if {[lindex $entry 0] > 0.150} {set entry} else continue}]]
puts [format "clock_slew: %d register clock pins at the typical corner (%s), worst %.3f ns, %d over 0.150 ns" \
    [llength $slews] [expr {$routed ? "extracted" : "estimated"}] [lindex $slews 0 0] $over]
foreach entry [lrange $slews 0 4] {
    puts [format "clock_slew:   %.3f ns %s" {*}$entry]
}
if {$over} {
    puts "clock_slew: FAIL"
    exit 1
}
