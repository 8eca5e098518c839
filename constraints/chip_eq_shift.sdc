# chip_eq scan shift mode

# Both clock ports carry the tester's 20 MHz shift clock.
set core_period 50.0
set lite_period 50.0

# Scan and test inputs held high
# The tester holds scan_en high for the whole shift, which opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode high passes the raw resets around their synchronizers, as in every test mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/chip_eq_common.sdc

# Core clock ports
set core_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AXI4-Lite clock ports
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$lite_outside -max 10.0 $lite_inputs
set_input_delay {*}$lite_outside -min 0.0 $lite_inputs
set_output_delay {*}$lite_outside -max 10.0 $lite_outputs
set_output_delay {*}$lite_outside -min 0.0 $lite_outputs

# Scan ports
# Chains 0 to 6 shift on core_clk and chain 7 on lite_clk, with the tester's 10 ns each way.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$lite_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$lite_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$lite_outside -min 0.0 [get_ports {scan_out[7]}]
