# chip_eq: the specification's limits, held for every revision of the block
kind = "block"
kit = "sky130hd"

# Planned size 38,000 cells; a ceiling of twice that, since synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Core clock 76.8 MHz and AXI4-Lite clock 38.4 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.0208
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 26.0416
uncertainty_ns = [0.05, 0.4]

# Scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Sample stream; the front end is adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Symbol stream; the decoder sits across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# AXI4-Lite, timed against lite_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports and any other port that the shift constraints time
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput: one equalized chip per carrier every 20 cycles, in steady state on the sustained workload
[[goal]]
figure = "bench_chip_cycles"
max = 20.0

# Outline fixed at RTL freeze: 2621.68 x 1966.26 um, 4:3 at 45% starting utilization
[[goal]]
figure = "die_area_um2"
min = 5154000.0
max = 5156000.0
