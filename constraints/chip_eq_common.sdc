# chip_eq constraints shared by the modes

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# AXI4-Lite clock
# Divided outside from the core clock's source, with its rising edges on every second core edge,
# so the two clocks are timed together as related clocks and need no clock groups.
create_clock -name lite_clk -period $lite_period [get_ports s_axil_aclk]

# Clock uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM view is typical only
# The macro has no slow or fast Liberty, so its own cell delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Slew limit
# 1.5 ns, the cell library's own default at ss. A design-wide 0.5 ns made repair cut every long net
# into buffers about 70 um apart: 22 buffers and 4.9 ns from the scheduler to bank 4's address
# register in flow-3, against 6 buffers and 1.7 ns under this limit (runs/flow-4.rst).
# The SRAM address and mask pins carry a 0.04 ns limit in the kit view that no driver meets. The
# flow's run-time copy of the view drops it, so there they take the view's 0.5 ns default, as the
# SRAM's other inputs do; sign-off holds them to this limit.
set_max_transition 1.5 [current_design]
# Clock paths keep 0.5 ns, so the tree's edges stay as sharp as before.
set_max_transition -clock_path 0.5 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Resets
# rst_n and s_axil_aresetn reach only the first stage of a reset_sync, which takes them asynchronously
# and hands them to its second stage at a clock edge, so their paths keep only a bound of one core
# period and no removal check.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock lite_clk 0 [get_ports s_axil_aresetn]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]

# SRAM read port
# dout1 changes after the falling edge of clk1 in the macro view itself, so the half period
# to the capture register is timed without an exception.

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]
