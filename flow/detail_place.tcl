# Detailed placement

source flow/libraries.tcl
read_db build/flow/7_repair.odb
source flow/timing_setup.tcl

# Pad tie cells
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair what legalization moved, then legalize the changes
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
source flow/scheduler_reserve.tcl
repair_timing -setup -setup_margin 0.1 -repair_tns 100
set_clock_uncertainty -setup 0.4 $scheduler_clocks
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db build/flow/8_detail_place.odb
puts "detail_place: written build/flow/8_detail_place.odb"
