# chip_eq functional mode

set core_period 13.0208
set lite_period 26.0416

# Scan and test inputs held low
# scan_en and test_mode stay low whenever the block runs its function, so neither toggles in this mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps every reset behind its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source constraints/chip_eq_common.sdc

# Sample stream
set_input_delay {*}$core_outside -max 5.2 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]

# Symbol stream
set_output_delay {*}$core_outside -max 6.5 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max 6.5 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# AXI4-Lite slave
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$lite_outside -max 13.0 $lite_inputs
set_input_delay {*}$lite_outside -min 0.0 $lite_inputs
set_output_delay {*}$lite_outside -max 13.0 $lite_outputs
set_output_delay {*}$lite_outside -min 0.0 $lite_outputs

# Scan ports
# The chains are idle in functional mode, so the scan ports take a nominal 2 ns each way here.
# The tester's budget applies in shift mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$lite_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$lite_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$lite_outside -min 0.0 [get_ports {scan_out[7]}]
