# Session constraints, cell choice and parasitics

# Read the functional constraints
read_sdc constraints/chip_eq_func.sdc

# Free the scan and test inputs
# The flow then times shift paths alongside functional ones, so repair sees both.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Keep probe and low-power cells out of repair
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Set wire parasitics and routing layers
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
