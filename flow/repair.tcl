# Resizing and timing repair

source flow/libraries.tcl
read_db build/flow/6_scan_stitch.odb
source flow/timing_setup.tcl

# Build the core reset tree from the middle of the die
source flow/reset_tree.tcl
estimate_parasitics -placement

# Hand the read address registers back to the legalizer
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}

# Keep delay cells for hold repair after the tree, and the weakest buffers out of setup repair
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}

# Hold 1.5 ns in reserve on the scheduler's registers
source flow/scheduler_reserve.tcl

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Give every constant its own tie cell beside its load
repair_tie_fanout sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/HI

# Repair slew, capacitance and fanout
repair_design -verbose

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# Report without the reserve
set_clock_uncertainty -setup 0.4 $scheduler_clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db build/flow/7_repair.odb
puts "repair: written build/flow/7_repair.odb"
