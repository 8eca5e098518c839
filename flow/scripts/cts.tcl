# Clock tree

source flow/libraries.tcl
read_db build/flow/8_detail_place.odb
source flow/timing_setup.tcl
source flow/scripts/stage_report.tcl

# Pad tie cells
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Build the core clock trunk and the tree below its taps
# The tree is scripted rather than left to the tree builder, which puts a root buffer on every
# gated net and clocks the registers behind the gates about one level later than the others.
repair_clock_inverters
source flow/scripts/gate_clones.tcl
source flow/scripts/trunk.tcl
source flow/scripts/tree.tcl
detailed_placement

# Pad the early leaves
source flow/scripts/balance.tcl
detailed_placement

# Build the remaining trees
# Only the lite clock and any net that the scripts did not build are left; an unlisted net gets no tree.
set built [concat [lmap net $trunk_nets {$net getName}] $tap_nets $tree_nets]
set builder_nets {}
foreach net [sta::find_all_clk_nets] {
    if {[$net getName] ni $built} {
        lappend builder_nets [$net getName]
    }
}
puts "cts: tree builder on [join $builder_nets {, }]"
clock_tree_synthesis -clk_nets [join $builder_nets " "] -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_16} -sink_clustering_enable -repair_clock_nets
detailed_placement
source flow/scripts/lite_leaves.tcl

# Delay the lite clock to the mean arrival of the core clock
# Lite registers such as the write data feed thousands of core registers, which would otherwise
# need hold buffers for the whole insertion delay of the core tree.
estimate_parasitics -placement
sta::worst_slack_cmd max
set core_times [lmap entry [leaf_arrivals] {lindex $entry 1}]
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
set lite_times [lmap pin [all_registers -clock lite_clk -clock_pins] {slow_arrival $pin lite_clk}]
set lite_mean [expr {[tcl::mathop::+ {*}$lite_times] / [llength $lite_times]}]
set lite_loads [[[$block findBTerm s_axil_aclk] getNet] getITerms]
if {[llength $lite_loads] != 1} {
    error "cts: the lite clock port drives [llength $lite_loads] pins, where the tree root alone is expected"
}
set count [expr {max(0, round(($core_mean - $lite_mean) / $pad_delay))}]
pad_leaf [[lindex $lite_loads 0] getInst] $count
puts [format "cts: lite clock %.3f ns against %.3f ns for the core clock, %d pad buffers at its root" \
    $lite_mean $core_mean $count]
detailed_placement

# Buffer the enables of the cloned gates
# An enable that fed one gate now feeds up to about 50 clones spread over its registers.
estimate_parasitics -placement
repair_design
detailed_placement

# Read the constraints again with the tree built
# The port budgets then count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
set sdc_file constraints/chip_eq_func.sdc
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
report_stage cts_before_repair

# Repair setup and hold at both corners, with 1.5 ns held in reserve on the scheduler's registers
# The hold margin covers the fast corner's smaller extracted capacitance at sign-off.
source flow/scheduler_reserve.tcl
repair_timing -setup_margin 0.1 -hold_margin 0.1 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report without the reserve
set_clock_uncertainty -setup 0.4 $scheduler_clocks
estimate_parasitics -placement
report_stage cts

write_db build/flow/9_cts.odb
puts "cts: written build/flow/9_cts.odb"
