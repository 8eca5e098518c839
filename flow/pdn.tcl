# Power grid

source flow/libraries.tcl
read_db build/flow/2_floorplan.odb
source flow/timing_setup.tcl

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# Rails on met1 and straps on met4 and met5. The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Bank grid
# The met5 straps run across each bank and land by via4 on the vertical met4 sides of its ring.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid bank -layers {met4 met5}

pdngen

# Check both nets reach every supply pin
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/3_pdn.odb
puts "pdn: written build/flow/3_pdn.odb"
