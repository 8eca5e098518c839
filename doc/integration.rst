==========================
chip_eq integration notes
==========================

chip_eq is a hard block of 2621.68 µm by 1966.26 µm in sky130hd with eight
sky130 SRAM macros. It is flat, runs at 76.8 MHz and is delivered in two
revisions that share one outline and one set of pins. You place it as a
macro from the hand-off views described below. The ports and the register
map are specified in *chip_eq ports and registers*, and the design is
described in *chip_eq specification*.

The figures of the last signed-off layout run are kept together in section
Figures, so that a new run replaces them in one place. The west and east pin
orders below come from the same run. That run was made on the RTL before
the reset, marker and gap mends described in *chip_eq ports and registers*
(sections Resets, Pending limit and Frame markers), and the block is not yet
signed off at the present RTL, so its views and figures will be replaced.

Outline and pins
================

The block uses met1 to met4 for signals and met4 and met5 for power. The
abstract LEF has obstructions on every layer from li1 to met5 across the
full width of the block and from its south edge to just below its north edge
(section Figures), so the parent routes no signal across the block. The supply pins
VDD and VSS are the block's met5 straps inside the outline, so you can drop
the parent's grid onto them anywhere along the block.

Signal pins sit on three edges. The south edge holds the clock, the resets,
the AXI4-Lite port and the test ports near the southwest corner, in a fixed
order set by the floorplan script. On the west and east edges the pin placer
chooses the order, so it does not follow the bus bits. The exact positions
are in the pin order file of the hand-off (``chip_eq_pins.csv``).

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 8 10 72

   * - Edge
     - Layer
     - Pins
     - Order
   * - South, west to east
     - met2
     - 134
     - clk, rst_n, test_mode, scan_en, scan_in[0] to [7], scan_out[0] to
       [7], s_axil_aclk, s_axil_aresetn, then the other s_axil ports in name
       order: araddr[0] to [11], arprot[0] to [2], arready, arvalid,
       awaddr[0] to [11], awprot[0] to [2], awready, awvalid, bready,
       bresp[0] and [1], bvalid, rdata[0] to [31], rready, rresp[0] and [1],
       rvalid, wdata[0] to [31], wready, wstrb[0] to [3], wvalid
   * - West, south to north
     - met3
     - 36
     - s_axis_tdata[0], [31], [7], [22], [10], [3], [1], [18], [13],
       s_axis_tvalid, s_axis_tdata[9], [5], [30], [27], [23],
       s_axis_tuser[1], s_axis_tdata[16], [12], [26], [11], s_axis_tuser[0],
       s_axis_tdata[14], [15], [17], [29], [19], [20], [21], [28], [24],
       [25], [6], [2], [4], [8], s_axis_tuser[2]
   * - East, south to north
     - met3
     - 41
     - m_axis_tuser[0], m_axis_tlast, m_axis_tdata[9], [5], [31], [2],
       m_axis_tuser[4], m_axis_tdata[27], [28], [8], [22], [20], [30], [19],
       [17], m_axis_tuser[1], [5], m_axis_tdata[13], [12], [16], [6], [14],
       [18], [21], [23], [25], [3], [7], [29], m_axis_tuser[3],
       m_axis_tvalid, m_axis_tdata[10], [1], [24], [4], m_axis_tuser[2],
       m_axis_tdata[15], [26], [11], m_axis_tready, m_axis_tdata[0]

The west and east orders are those of runs flow-8 to flow-13 (the pin order
files of flow-12 and flow-13 are equal). Because they come from the
pin placer, take them from the pin order file of the run that you integrate.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period in functional mode
     - Period in scan shift
   * - core_clk
     - clk
     - 13.0208 ns (76.8 MHz)
     - 50 ns
   * - lite_clk
     - s_axil_aclk
     - 26.0416 ns (38.4 MHz)
     - 50 ns

You must divide lite_clk by two from the source of clk, outside the block,
so that every rising edge of s_axil_aclk falls on a rising edge of clk. The
block times the two clocks as related clocks, and register writes cross
from lite_clk to core_clk without a synchronizer. Its timing takes both
clocks as aligned at the pins, with 0.4 ns of setup and 50 ps of hold
uncertainty. Any offset that the parent leaves between the two edges at the
pins is taken out of the slack of the paths between the domains, so time
the parent with both clocks propagated to the block's pins.

In scan shift both clock ports carry the 20 MHz tester clock, and scan_en
and test_mode are held at 1. In functional use both must be held at 0.
Chains 0 to 6 shift on clk and chain 7 on s_axil_aclk.

The core clock's insertion delay inside the block is given in section
Figures, and the timing models include it.

Resets
======

rst_n resets the core domain and s_axil_aresetn the AXI4-Lite domain. Both
are active low. They may be asserted at any time, without regard to either
clock, and pass through a two-flop synchronizer in their own domain.
The constraints allow one core period (13.0208 ns) from each reset pin to
its registers, with no removal check, so a reset net from the parent needs
no clock alignment.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 18 41 41

   * - Part
     - rst_n asserted
     - s_axil_aresetn asserted
   * - Sample input
     - Words are ignored and not counted.
     - Undisturbed.
   * - Core state
     - Chip counters, pending chips and the output queue are cleared, and
       every register except the coefficients takes its reset value. The
       banks are not cleared.
     - No register changes.
   * - Symbol output
     - m_axis_tvalid is low, and a group being sent is cut off.
     - Undisturbed.
   * - AXI4-Lite
     - No ready rises after the second edge of s_axil_aclk that follows
       the assertion, until the core is out of reset. Every handshake that
       the master sees is answered, and a response that is already pending
       is still delivered.
     - No ready rises after the second edge of s_axil_aclk that follows
       the assertion, BVALID and RVALID are low from the first or second
       edge, and a transaction in progress is abandoned.

Each reset takes effect at the first or second rising edge of its domain's
clock after it asserts, so the block's outputs change only at clock edges
even when you assert a reset between them. Words at the first two rising
edges of clk after rst_n rises are ignored.
An AXI4-Lite access presented in the first cycle after either reset ends is
accepted within eight cycles of s_axil_aclk. Neither reset applies a write
that was not accepted, or one write twice, for a pulse of any length. The
complete rules are in *chip_eq ports and registers*, section Resets.

Port budgets
============

The block was timed with the following delays outside it in functional
mode. Every input is driven by a sky130_fd_sc_hd__buf_4 and every output
drives 10 fF.

.. list-table:: Budgets outside the block (functional mode)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - s_axis_tdata, s_axis_tuser, s_axis_tvalid
     - clk
     - 5.2 ns input delay
   * - m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid
     - clk
     - 6.5 ns output delay
   * - m_axis_tready
     - clk
     - 6.5 ns input delay
   * - s_axil inputs
     - s_axil_aclk
     - 13 ns input delay
   * - s_axil outputs
     - s_axil_aclk
     - 13 ns output delay
   * - scan_in[6:0], scan_out[6:0]
     - clk
     - 2 ns each way, idle in functional mode
   * - scan_in[7], scan_out[7]
     - s_axil_aclk
     - 2 ns each way, idle in functional mode
   * - rst_n, s_axil_aresetn
     - none
     - one core period to the registers
   * - scan_en, test_mode
     - none
     - held at 0

Every minimum delay is 0. In scan shift the scan ports and all data ports
have 10 ns each way against the 50 ns shift clock.

The delays are referred to the clock as it reaches the block's registers,
not to the clock pin. The constraints take as reference the register whose
clock arrives nearest the mean insertion delay of its clock. If the parent's
clock reaches the block pin and the parent's registers at the same time,
the block's insertion delay adds to the time that the parent has for an
input and is taken from the time that it has for an output. The inputs and
outputs are registered at the port, and m_axis_tready reaches no output
through logic.

chip_eq_common.sdc reads the reference registers through the sdc.tcl file
of the sign-off tool (in ``/opt/signoff``), so the SDC files load only where
that tool is installed.

Views
=====

.. list-table:: Hand-off views of each revision
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Corner and content
   * - Layout
     - chip_eq.gds
     - The final layout with fill
   * - Abstract
     - chip_eq.lef
     - Outline, pins and obstructions
   * - Timing model
     - chip_eq_slow.lib
     - ss, 1.60 V, 100 °C, functional mode, extracted with the maximum RC
       rules
   * - Timing model
     - chip_eq_fast.lib
     - ff, 1.95 V, -40 °C, functional mode, extracted with the minimum RC
       rules
   * - Netlist
     - chip_eq.v
     - The final netlist, with scan chains and clock tree
   * - Parasitics
     - chip_eq_slow.spef, chip_eq_fast.spef
     - Maximum and minimum RC rules
   * - Constraints
     - chip_eq_func.sdc, chip_eq_shift.sdc, chip_eq_common.sdc
     - Functional and scan shift modes, and the part that both read
   * - Pin order
     - chip_eq_pins.csv
     - Port, direction, edge, position and layer of every pin shape
   * - Grant-trace comparison
     - chip_eq_grant_trace.txt
     - The bank grants of the RTL, the synthesized netlist and the final
       netlist against the reference model, on four workloads

``make handoff`` writes the base revision's views to ``build/handoff`` and
``make eco_handoff`` writes revision B's to ``build/handoff/revision_b``.
Each timing model is written at one corner from the functional constraints
with propagated clocks and without the port drivers, so that the parent
applies its own. Scan shift is timed only at block level.

In the grant-trace comparison each row gives the view, the workload, the
cycles and grants compared, the result and the first differing cycle (none
when the traces are equal). A grant selects two banks, so the bank select
pins show the grants directly. The file ends with a check that a difference
planted in the expected trace is found.

SRAM model
----------

The kit gives the SRAM macro a Liberty at tt, 1.8 V, 25 °C only. Both timing
corners use it, with the macro's own delays derated by 10% (later at ss,
earlier at ff). Every figure that passes through a macro rests on this
model and is an estimate: the read paths from dout1 (half a period), the
setup of the bank address and select pins, the macros' share of the power
and, through it, the IR drop.

Figures
=======

The power is the sign-off power analysis of the final layout at tt, with the
activity of the sign-off bench's sustained workload (one word per carrier
every 20 cycles). The IR drop is static,
with ideal supplies on the met5 pins and each macro taken as 5 mW at full
read rate.

.. list-table:: Figures of the current layout
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power, sustained workload, tt
     - 161.7 mW
     - flow-13
   * - Static IR drop, worst rail
     - 0.039% of 1.80 V (0.707 mV)
     - flow-13
   * - Core clock insertion delay, ss
     - 3.163 to 3.708 ns
     - flow-13
   * - Core clock insertion delay, ff
     - 1.197 to 1.376 ns
     - flow-13
   * - Setup slack, functional mode, ss
     - +0.401 ns
     - flow-13
   * - Hold slack, ff
     - +0.002 ns
     - flow-13
   * - South pins (met2)
     - x from 195.73 to 318.09 µm, 0.92 µm apart
     - flow-13
   * - West pins (met3)
     - y from 959.14 to 1006.74 µm, 1.36 µm apart
     - flow-13
   * - East pins (met3)
     - y from 956.42 to 1010.82 µm, 1.36 µm apart
     - flow-13
   * - Abstract obstructions, li1 to met5
     - x from 0 to 2621.68 µm, y from 0 to 1953.2 µm
     - flow-13

The block was held to 3% of the supply per rail on its own, as if it were
the only level. In a chip the drop of the parent's grid up to the met5 pins
adds to the block's own drop, so the chip's budget must keep a share of at
least the block's measured drop for it and can give the rest to the parent.

Revision B
==========

Revision B changes one step of the bank scheduler's rule (*chip_eq
specification*, section Revision B). Its ports, register map and data
formats are those of the base revision. Equalized chips can leave the
equalizer in other cycles, which shows in the grant-trace comparison and in
the timing of the symbol stream.

The pins do not differ. Revision B is made on the base revision's routed
database, with the outline, the pins, the macro placement and the clock tree
frozen, and may add or move at most 300 cells; sign-off's frozen check
compares its layout with the base's. The change takes out fill where the
new cells go, in the scheduler at the middle of the central channel, sizes
scheduler cells in place, buffers some of the edit's and the scheduler's
nets, and routes the changed nets and the clock trunk and hub nets again.
The timing models, the netlist and the parasitics of revision B are its
own, and ``make eco_handoff`` writes them to ``build/handoff/revision_b``.

Revision B was signed off in run flow-14 (SIGNOFF PASS, on release 1.0's
base database), after release 1.0 and before the RTL mends: setup +0.204 ns at ss and hold
+0.002 ns at ff in sign-off, and its views read back at +0.212 ns and
+0.002 ns. Its grant-trace comparison passes on the four workloads for the
RTL, the synthesized and the final netlists. Its clock tree is the base's:
3.163 to 3.707 ns of insertion at ss and 1.197 to 1.376 ns at ff. In
flow-14, as in flow-13, the PINS sections and the pin order files of the
two revisions are equal, as sign-off's frozen check found. Its power on the
sustained workload is 161.77 mW at tt.
