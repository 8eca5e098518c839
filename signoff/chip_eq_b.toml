include = "signoff/chip_eq.limits.toml"
name = "chip_eq-revision_b"
design = "eco/revision_b/design.json"
patience = 4

# The AXI4-Lite clock is divided outside from the core clock's source
related_clocks = [["core_clk", "lite_clk"]]

# Revision B is the base layout with the first-grant change made on the routed database
[files]
synth = "build/eco/revision_b/1_synth.v"
odb = "build/eco/revision_b/closed/11_final.odb"
gds = "build/eco/revision_b/closed/11_final.gds"

[frozen]
start = "build/flow/11_final.odb"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["u_scheduler._11259_", "u_scheduler._11579_"]
reason = "revision B is a change on the base layout: outline, pins, macro placement and clock tree stay, new cells take fill space, and no base cell moves; the two excepted gates are the ones that the edit removes, since their only loads were the nets that it cuts (build/eco/revision_b_proof/patch/edit.rpt)"

# Revision B may add or move at most 300 cells
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

# Compare the grant trace at the bank pins with revision B's model, cycle by cycle, on the committed workloads
# The bench's output checks pass under either rule, so this trace is the test that tells them apart.
[[extra_bench]]
top = "tb_chip_eq"
files = ["tests/trace/bank_pin_probe.sv", "tests/trace/tb_chip_eq.sv"]
timescale = "1ps/1ps"
plusargs = [
    "+vectors=tests/cases/sustained.vec +trace=tests/cases/sustained_eco.trace",
    "+vectors=tests/cases/burst.vec +trace=tests/cases/burst_eco.trace",
    "+vectors=tests/cases/drop.vec +trace=tests/cases/drop_eco.trace",
    "+vectors=tests/cases/pair_retire.vec +trace=tests/cases/pair_retire_eco.trace",
]

[[mode]]
name = "func"
sdc = ["constraints/chip_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chip_eq_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_bank_*/u_sram/addr0*", "u_bank_*/u_sram/addr1*", "u_bank_*/u_sram/wmask0*"]
reason = "the kit view sets 0.04 ns on the address and mask pins, which no cell meets at any corner; sign-off holds them to the SDC's 1.5 ns, and the flow to the view's 0.5 ns default for its inputs"

# Scan ports carry no data in functional mode; the SDC gives them a nominal 2 ns each way there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are added by the flow after synthesis"

# Ports that the interface leaves unused (interface specification, AXI4-Lite port table and register map)
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-addressed, so address bits 1:0 are ignored; protection and write strobes are ignored and every write updates the whole register; no register field lies above bit 27, and bits outside the fields are ignored on writes"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "a write responds OKAY (00) or SLVERR (10) and a read always OKAY, so these bits are always 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets reach only the first stage of a reset_sync in each clock domain, whose second stage asserts and releases them at that domain's clock edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test_mode passes the raw resets around their synchronizers in shift mode"
