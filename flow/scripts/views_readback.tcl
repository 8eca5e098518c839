# Hand-off views read back

set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
set library [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]

# Read the delivered netlist, parasitics and constraints with the kit's views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib
read_liberty $::env(VIEW_SRAM_LIB)
read_verilog $out/chip_eq.v
link_design chip_eq
read_spef $out/chip_eq_$corner.spef
read_sdc $out/chip_eq_func.sdc
set_propagated_clock [all_clocks]

# Report the worst slack of this corner's check
set check [dict get {slow max fast min} $corner]
set slack [sta::worst_slack_cmd $check]
if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "readback: FAIL, no $check slack at the $corner corner"
    exit 1
}
puts [format "readback: %s corner, worst %s slack %.3f ns in the functional mode" $corner \
    [dict get {max setup min hold} $check] [sta::time_sta_ui $slack]]
