# Netlist from a database

read_db $::env(NETCHECK_DATABASE)

# Leave out the cells without logic
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* \
    sky130_fd_sc_hd__lpflow_decapkapwr_* sky130_ef_sc_hd__decap_*} $::env(NETCHECK_NETLIST)
puts "write_netlist: written $::env(NETCHECK_NETLIST)"
