=====================
chip_eq specification
=====================

Design
======

chip_eq equalizes and despreads four HSPA+ downlink carriers for a
drive-test receiver. Each carrier arrives at two samples per chip and passes
a 32-tap fractionally spaced equalizer, a descrambler with a Gold-code
generator per carrier and a 16-point fast Hadamard transform that yields the
15 SF16 data codes. The block runs at 76.8 MHz, twenty times the chip rate of
3.84 Mchip/s, in sky130hd cells with eight sky130 SRAM macros. It is
implemented flat as one level named chip_eq. Synthesis runs in
OpenROAD-flow-scripts, and the later stages are Tcl scripts kept with the
design.

The ports, the register map and the arithmetic seen at the ports are
specified in *chip_eq ports and registers*. The difficult part of the design
is the bank scheduler, a loop that must choose two grants in every cycle and
whose choice depends on the previous one.

Data flow
=========

Samples enter on the west edge and symbols leave on the east edge. Each
carrier delivers one 32-bit word per chip, so four words arrive in each 20
cycles, in an order set by the front end. At most one word arrives in a
cycle. After a gap the front end may release up to 8 words of one carrier
back to back while its FIFO catches up. Only such bursts give a carrier
three or more pending chips, because one word per carrier every 20 cycles
leaves at most two pending.

The units, in the order in which the data passes them:

1. sample_writer registers each word at the port and writes it one cycle
   later through port 0 of the bank that holds it. It keeps the chip
   counters, the drop counters, the frame-start markers and the gap that a
   drop leaves in each carrier.
2. sram_bank (eight copies) wraps one sky130_sram_1kbyte_1rw1r_32x256_8.
   Port 0 only writes and port 1 only reads, so a read never waits for a
   write.
3. bank_scheduler grants two reads per cycle, one to each half of the MAC
   array, and registers the port-1 address and select of all eight banks.
4. read_crossbar captures the read data of the eight banks and passes two
   neighbouring banks to each half.
5. mac_lane (eight copies) holds 16 complex coefficients and does one
   complex multiply per cycle. Lanes 0 to 3 form half 0 and lanes 4 to 7
   form half 1.
6. carrier_accumulator sums the four products of each half and accumulates
   them per carrier and half. When the eight reads of a chip are done it adds
   the halves, rounds and saturates. It can finish two chips of different
   carriers in one cycle.
7. descrambler multiplies each equalized chip by the conjugate of its
   carrier's scrambling code. It has two input slots, so it takes both chips
   when two finish together. It finds the frame starts and holds back the
   chips of a carrier that is muted after a gap.
8. fht16 collects 16 descrambled chips of a carrier and transforms them in
   one shared radix-2 engine. A frame start discards a partly collected
   symbol.
9. symbol_packer queues the symbols and sends them on the AXI4-Stream
   master.
10. axil_regs is the AXI4-Lite slave on lite_clk. It holds the per-carrier
    settings and writes the coefficients into the lanes.

Clock gates (clock_gate, around the kit's sdlclkp cell) and reset
synchronizers (reset_sync) sit behind wrappers. The coefficient registers,
the accumulators and the FHT buffers are clock-gated.

Banks, reads and lanes
======================

Chip c of carrier k is stored in bank c mod 8 at address {k, c[8:3]}. Each
bank therefore holds 64 chips of each carrier, and each carrier has a
circular buffer of 512 chips.

The window of an output chip is 16 chips, taken at two samples per chip by
32 taps. Half 0 applies taps 0 to 15 to window chips 0 to 7, and half 1
applies taps 16 to 31 to window chips 8 to 15. A grant lets one half read two
neighbouring chips, so each half needs four reads per chip, numbered g = 0 to
3. Read (k, h, g) covers window chips 8h + 2g and 8h + 2g + 1. With s the
first chip of the window, these are chips x = s + 8h + 2g and x + 1 (mod 512),
each read at address {k, x[8:3]} of bank x mod 8.

Because 8h is a multiple of 8, the banks of a read depend only on s and g.
Lane j of half h (lane 4h + j) applies tap 16h + 4g + j, so each lane holds
four taps for each of the four carriers.

.. list-table:: Read-to-bank map (LANES = 8)
   :header-rows: 1

   * - g
     - Window chips of half 0
     - Window chips of half 1
     - Banks, mod 8
     - Taps of half 0
     - Taps of half 1
   * - 0
     - 0, 1
     - 8, 9
     - s, s + 1
     - 0 to 3
     - 16 to 19
   * - 1
     - 2, 3
     - 10, 11
     - s + 2, s + 3
     - 4 to 7
     - 20 to 23
   * - 2
     - 4, 5
     - 12, 13
     - s + 4, s + 5
     - 8 to 11
     - 24 to 27
   * - 3
     - 6, 7
     - 14, 15
     - s + 6, s + 7
     - 12 to 15
     - 28 to 31

Two reads overlap when their bank pairs share a bank. If b1 and b2 are the
first banks of the two reads, the overlap depends only on
d = (b2 - b1) mod 8.

.. list-table:: Overlap of two reads (LANES = 8)
   :header-rows: 1

   * - d
     - Shared banks
   * - 0
     - both banks
   * - 1
     - b2
   * - 7
     - b1
   * - 2 to 6
     - none

The two halves of one carrier share s, so they overlap when, and only when,
they are at the same g.

LANES is 8, and the map, the overlap table and the latency below hold for
that value. The RTL accepts no other value. Elaboration of chip_eq fails for
any other LANES, and the reference model refuses it too. At 4 lanes a read
would be one chip in one bank, and at 6 lanes one and a half chips, so both
would need their own map.

Scheduler
=========

State
-----

The scheduler keeps, for each carrier k:

* pend[k], the count of pending chips, 0 to 16 (pending is defined in
  *chip_eq ports and registers*, section Pending limit).
* c_head[k], the chip index of the oldest pending chip.
* g0[k] and g1[k], the read pointers of the two halves (0 to 4).
* The arrival order of the pending chips. It is strict, because at most one
  word arrives in a cycle.

The window start in cycle t is s[k] = c_head[k] - 15 - DELAY[k] (mod 512),
using the DELAY of the carrier as registered in that cycle.

A read and a write meet on one bank and address only when their chips are a
multiple of 512 apart. The oldest chip that a read can still need is s[k],
and the newest chip that can be written while that read is in flight is
c_head[k] + 16, because at most 16 chips are pending. These stay within 511
chips of each other when DELAY is at most 512 - 16 - 16 = 480, which is
therefore the largest DELAY accepted.

Rule
----

In each cycle the scheduler does the following:

1. It forms up to eight requests. A carrier with a pending chip requests
   (k, 0) if g0 < 4 and (k, 1) if g1 < 4.
2. It ranks the carriers by the arrival cycle of their oldest pending chip,
   oldest first. Within a carrier, (k, 0) comes before (k, 1).
3. It finds the cross-half pairs whose bank pairs overlap. There are 16 such
   pairs, the two halves of one carrier included.
4. The first grant goes to the first ranked request. The second grant goes to
   the first ranked request on the other half that does not overlap the first
   grant. If there is none, only one read is granted.
5. The granted pointers advance by one. When g0 and g1 both reach 4, the chip
   retires. pend then falls by one, c_head rises by one and both pointers
   return to 0. A word written in the same cycle raises pend at the same
   edge. The carrier's next chip is requested from the next cycle.
6. For each granted read, both of its banks get csb1 low and their addr1 in
   the bank address registers. The other banks get csb1 high and keep their
   previous addr1. After reset csb1 is high and addr1 is 0.

The first grant is not tied to half 0. When half 0 of the oldest carrier has
finished, the first grant goes to its half 1, and the second grant can go to
a half-0 request of another carrier.

A carrier alone takes five cycles for a chip, because its halves collide
while they are at the same g.

.. list-table:: One carrier alone
   :header-rows: 1

   * - Cycle
     - Half 0
     - Half 1
   * - 0
     - g = 0
     - waits, since g = 0 of half 0 holds both banks
   * - 1
     - g = 1
     - g = 0
   * - 2
     - g = 2
     - g = 1
   * - 3
     - g = 3
     - g = 2
   * - 4
     - no request
     - g = 3, and the chip retires

The last cycle of one carrier-chip overlaps the first cycle of the next, and
that is where reads of different carriers collide. Two chips of different
carriers can retire in the same cycle, when the two grants carry the last
reads of two carriers. One carrier cannot retire twice in a cycle.

Loop registers
--------------

The RTL holds the loop to one cycle by keeping in registers every value that
the grants only have to select or decode. No carry chain and no wide compare
lies between these registers and the grants.

.. list-table:: Scheduler state registers
   :header-rows: 1

   * - Register
     - Copies
     - Bits
     - Content
   * - pend
     - 4, one per carrier
     - 5
     - Pending chips, 0 to 16
   * - ahead
     - 6 x 16, per carrier pair and pending chip of its lower carrier
     - 5
     - Chips of the higher carrier that arrived before that pending chip,
       0 to 16
   * - older_pair
     - 6, one per carrier pair
     - 1
     - The lower carrier has the older first chip
   * - read_base
     - 8, per carrier and half
     - 9
     - First chip of the next read before the delay, c_head - 15 + 8h + 2g
   * - low_chip
     - 8, per carrier and half
     - 9
     - First chip of the next read, read_base - DELAY
   * - high_chip
     - 8, per carrier and half
     - 6
     - Bits 8:3 of low_chip + 1
   * - cross_distance
     - 16, per ordered carrier pair, a carrier with itself included
     - 3
     - First bank of the next half 1 read of one carrier less that of the
       next half 0 read of the other

The arrival tables take 480 flops. When a chip of the lower carrier retires,
its table moves up by one entry. When a chip of the higher carrier retires,
every nonzero entry falls by one. An arriving chip of the lower carrier takes
the pending count of the higher carrier as its entry.

low_chip and high_chip hold the window with the delay already taken off,
because the bank addresses are selected from them. Taking read_base - DELAY
in the grant cycle would put a 9-bit subtraction between the first grant and
the bank address registers, and the registers of banks 3 and 7 lie 1.8 mm
from the scheduler, so those paths could not keep the reserve given in
section ECO reserve. Each cycle the grants choose the next low_chip and
high_chip from three values made from registers: the current read, the read
two chips on after a grant, and the first read of the next chip after a
retirement. These values are made with the next value of DELAY, the D input
of its register in axil_regs, so that a new DELAY still applies from the core
cycle after its write is applied. cross_distance is taken from the low three
bits of the chosen values, so an overlap is a decode of three register bits.

Revision B
----------

Revision B is the functional ECO that is applied after netlist freeze. It is
not part of the base RTL. It changes step 4 only. When pend[0] is 3 or more
and carrier 0 has a request, the first grant goes to carrier 0's first
request, which is (0, 0) if g0 < 4 and (0, 1) otherwise, ahead of the age
order. The second grant keeps the rule. The pending counts already exist in
the base design, so the change is combinational logic in front of the first
grant. Its timing reserve is set in the section ECO reserve.

Checking the loop
-----------------

The RTL may restructure the loop as long as its register outputs stay
cycle-exact with the rule. The grant trace is observed at the csb1 and addr1
pins of the eight macros, which keep their names in the RTL and in all
netlists, so the same comparison serves the RTL, the synthesized netlist and
the final netlist. It is compared with the reference model on four
workloads. Two of them are built for the rule:

* The sustained workload has one word per carrier every 20 cycles, with the
  carriers at different phases and DELAY values that cause bank collisions.
* The burst workload adds bursts of up to 8 words of carrier 0, so that
  carrier 0 reaches three or more pending chips.

The drop workload (section Gaps and muting) and the pair_retire workload, in
which two carriers of a pair retire in the cycle that decides their order,
complete the set. Both revisions are compared on every workload, because
revision B acts only when carrier 0 has three or more pending chips, which
the sustained workload never gives. The restructured scheduler is also
proved sequentially equivalent to a direct transcription of the rule kept
with the formal tests.

Under revision B the testbench's output checks of the burst run pass with
either rule, so the grant trace is the test that tells the two rules apart.
The table gives the first cycle in which the RTL traces of the two revisions
differ on the burst workload, and the grants that each shows at the bank
pins there. The pins of cycle 405 hold the grants made in cycle 404, the
first cycle in which carrier 0 has three pending chips in the reference
model. The base revision gives the first grant to carrier 3, the oldest
carrier, and revision B gives it to carrier 0. Both give the second grant to
the same half-1 read of carrier 3. Both RTL traces equal the reference
model's.

.. list-table:: First divergence on the burst workload, cycle 405
   :header-rows: 1

   * - Revision
     - csb1 and addr1 (bank 7 to 0)
     - Grants seen at the bank pins
   * - Base
     - ``c3 8100c0c0c1c1c1c1``
     - carrier 3, chips 4 and 5 (banks 4 and 5)
       and carrier 3, chips 10 and 11 (banks 2 and 3)
   * - Revision B
     - ``93 813f3f81c1c1c1c1``
     - carrier 0, chips 509 and 510 (banks 5 and 6)
       and carrier 3, chips 10 and 11 (banks 2 and 3)

The traces agree up to cycle 404 and differ in 178 of their 2400 cycles. The
table was written by tests/trace/divergence.py from the RTL burst runs of
tests/trace/run.sh --revision base comparison and --revision eco comparison
at commit a6a0878.

Latency
=======

The latency is counted from the cycle in which a chip's word is on
s_axis_tdata to the cycle in which its equalized chip is valid at the output
of carrier_accumulator. It is measured there and not at the symbol port,
because the shared FHT engine and the packer queue the symbols of carriers
whose symbol boundaries meet.

All reads pass the same pipeline. For a read granted in cycle G:

.. list-table:: Read pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - G + 1
     - Bank address registers. The macro captures the address at the end of
       the cycle.
   * - G + 2
     - Read data after the falling edge, captured at the end of the cycle.
   * - G + 3
     - Crossbar and lane input register.
   * - G + 4
     - Product register.
   * - G + 5
     - Half sum.
   * - G + 6
     - Carrier-half accumulator.
   * - G + 7
     - Halves added, rounded and saturated.

The equalized chip is valid in cycle R + 8, where R is the cycle of the grant
that retired it. This rule holds with and without contention. Without
contention and at a DELAY of 0, the word is on the port in cycle 0, the
port register writes the bank in cycle 1, the chip is pending from cycle 2,
its reads are granted in cycles 2 to 6 and the chip is valid in cycle 14. The
latency is therefore 14 cycles, within the 15 cycles that the requirements
allow.

The 15-cycle limit applies at a DELAY of 0. A carrier with a DELAY of d chips
produces the output chip whose window ends at chip e when chip e + d
arrives. At the nominal rate the latency from the word of chip e is then
14 + 20d cycles. The delay holds a carrier back by whole chip periods on
purpose, to line its frames up with those of the latest carrier.

Frame starts and gaps
=====================

Frame starts
------------

The reference chip of an equalized chip is window chip 8, chip e - 7 of the
window that ends at chip e. A marked chip m therefore starts a frame at the
equalized chip whose window ends at m + 7, which is DELAY + 7 chips after m
is written. sample_writer stores m + 7 when the marked word is written, so
the descrambler compares the stored value with eq_window_end directly and
needs no adder. Each carrier holds one marker, and a new marker replaces
one that has not been used yet.

Each of the two descrambler slots compares its window end only with the
marker of its own carrier, which costs one 9-bit comparator per slot. At a
match the generator is loaded, chip_frame is set toward fht16 and the
marker is cleared.

While DELAY is constant, a 9-bit compare cannot match a chip of the
previous lap of the 512-chip counter. When chip m is written, at most 15
older chips are pending and at most two retired chips are still on their way
to the descrambler, so every chip that the descrambler sees after the marker
is stored is at least chip m - 17. Its reference chip is at least
m - 17 - 480 - 7 = m - 504 at the largest DELAY, so the first match is at
chip m itself.

A lower DELAY moves the window ends forward, and a stored value that they
pass without meeting would match 512 chips later. sample_writer therefore
checks the stored marker and gap of a carrier in the cycle in which a write
changes its DELAY. The next equalized chip is the chip counter c, whose
window ends at c - DELAY, and a stored value is reached only if it lies at
most DELAY + 7 past that end (the most for a gap whose first chip is not yet
written). A value further on, which in 9 bits is one behind, is discarded.
This takes a 9-bit subtraction and a 10-bit comparison for each marker and
gap, and it is exact while the carrier is idle, as it must be for the
write.

Gaps and muting
---------------

A dropped word leaves a gap, and the carrier's code and symbol boundaries
after it are one chip off. When a word is dropped, sample_writer holds the
chip counter value, the first chip after the gap, as the carrier's gap. It
is stored as that chip plus 7, like a marker. Further drops leave a held gap
unchanged, because the carrier stays muted from that gap to its next frame
start. Such a drop discards a stored marker written after the held gap,
since that marker's frame start would end the mute with the chips after the
new gap one chip off. A flag for each carrier records whether the stored
marker came after the held gap. A drop in the cycle in which the gap is
released opens a new gap, because the released one has already reached the
descrambler.

The descrambler compares each slot with the gap of its carrier in the same
way as with the marker. At a match it releases the gap and sets the
carrier's mute bit. A frame start at the same chip wins, so the gap is
released and the carrier is not muted. A frame start clears the mute bit.

A muted chip leaves the descrambler with chip_valid low and never reaches
fht16. The symbol that it belongs to is therefore never completed, and the
frame start that ends the mute discards the partly collected chips as at any
frame start. No group is sent for such a symbol and SYMBOL_DROPS does not
count one. The generator keeps stepping during the mute, which does no harm
because the frame start reloads it. The gap slots, marker flags and mute bits add 48
flops (a valid bit, a 9-bit chip and a marker flag for each carrier, and
four mute bits).

The reference model's drop workload exercises these rules. Carrier 0 bursts
past the pending limit and is muted until its next marker, carrier 1 is
marked at the first chip after its gap and stays unmuted, and carrier 2
gets a second marker before its first is used.

Throughput
==========

The throughput is one equalized chip per carrier every 20 cycles. Each chip
needs eight reads, so four carriers use 32 of the 40 grant slots of a chip
period (two grants per cycle), which is the required 80% load. A
carrier-chip spans five cycles, and the carriers arrive at any phase, so
grants fall in 17 to 20 of the 20 cycles, not in only 16. The loop has
no spare cycle, so it cannot spend a second cycle on a decision without
losing grant slots.

The testbench's sustained workload reports FIGURE chip_cycles, the cycles per
chip of the slowest carrier in steady state, taken from its symbols. It must
be at most 20.

Clocks and timing
=================

The block has two clocks, and both carry the scan clock in shift mode.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
   * - core_clk
     - clk
     - 13.0208 ns (76.8 MHz)
     - 50 ns
   * - lite_clk
     - s_axil_aclk
     - 26.0416 ns (38.4 MHz)
     - 50 ns

lite_clk is divided outside the block from the source of core_clk, and its
rising edges coincide with every second rising edge of core_clk. The two
clocks are timed as related clocks, so data crosses between them without a
synchronizer. A write from lite_clk into the core domain is passed by a
toggle that the core side compares one core cycle later. Only the reset
state of each domain crosses through a synchronizer.

Setup is timed at ss, 1.60 V, 100 °C and hold at ff, 1.95 V, -40 °C, both
with 5% OCV. The setup uncertainty is 0.4 ns and the hold uncertainty 50 ps,
in both modes. Inputs and outputs are registered at the port.

.. list-table:: Budgets outside the block (func)
   :header-rows: 1

   * - Ports
     - Budget
   * - s_axis_*
     - 5.2 ns input delay
   * - m_axis_*
     - 6.5 ns output delay, and 6.5 ns input delay on m_axis_tready
   * - s_axil_*
     - 13 ns input and output delay, against lite_clk

The SRAMs give their read data after the falling edge, so the path from
dout1 to its capture register in read_crossbar has half a period (6.5 ns),
and no logic is placed in front of that register. The SRAM Liberty is typical
only, so any figure that rests on it is an estimate.

Data nets may take up to 1.5 ns of slew, the cell library's own limit at
ss, and clock paths 0.5 ns. The SRAM view's 0.04 ns on its address and mask
pins lies below what any driver gives; the flow holds those pins to the
view's 0.5 ns default for its other inputs. A design-wide 0.5 ns limit was
tried first and made repair cut long nets into repeaters about 70 µm apart,
which cost the first-grant paths to the far banks about 3 ns (runs/flow-4.rst).

Resets
======

The block has two resets, rst_n for the core domain and s_axil_aresetn for
the lite domain. Both are active low and asynchronous. Each passes through a reset_sync in
its domain, whose first flop is cleared at once and whose second flop
follows it at clock edges, so the reset both asserts and releases at an
edge of its domain's clock. Registers that a reset does not clear, such as
the AXI4-Lite handshake, the write toggle and the coefficient clock gates,
sample signals from registers that it does. A reset that took effect
between edges could reach those loads, and a parent that samples the ports
at its own edge, at different times within one cycle, so they would take
different decisions. Each domain's reset state also reaches the other
domain through a synchronizer.

The AXI4-Lite slave stops raising its readies through a lite_clk reset_sync
of the core reset and s_axil_aresetn (handshake_reset_n), which feeds the
readies' D inputs. A ready raised at the edge at which handshake_reset_n
falls is taken at the next edge. One lite cycle later write_reset_n follows
handshake_reset_n, so that last write still flips the toggle. write_reset_n
clears the write toggle at lite_clk edges, and a core_clk reset_sync of it
gates the core's write strobe. The gate closes one core cycle after
write_reset_n falls and opens at the lite edge after its release, so no
clear of the toggle is taken as a write. It changes only at core edges, so
every register and clock gate that a write loads sees one value. The write
and read responses are cleared by s_axil_aresetn alone, through a lite_clk
reset_sync of their own (u_lite_reset_sync), so that a response pending
when the core reset asserts is still delivered. The behaviour at the ports
is given in *chip_eq ports and registers*, section Resets.

Modes and scan
==============

The block has two modes. In func, scan_en and test_mode are held at 0. In
shift, both clock ports carry the 20 MHz scan clock and scan_en and test_mode
are held at 1.

Full scan uses eight chains, stitched by placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Registers
   * - 0 to 6
     - core_clk
   * - 7
     - lite_clk

No chain crosses clocks. The clock gates open while scan_en is high,
because scan_en drives their test enable. test_mode makes each reset_sync
pass its raw reset port, so the resets of all registers are controlled from the
ports during test. The RTL declares scan_in and scan_out and ties scan_out
low. The flow inserts the scan flops and connects the chains to these ports.

Floorplan
=========

Size
----

The eight banks cover 8 x 479.78 µm x 397.5 µm = 1.526 mm². The cells are
estimated at about 0.45 mm², so cells and macros need about 1.98 mm². At 45%
utilization (cells, taps and macros over the core) the core is 1.98 / 0.45 =
4.39 mm². A 4:3 rectangle of that area is about 2.42 mm wide and 1.81 mm high.
The estimate was replaced by the synthesized cell area at the first placement,
and the outline was then fixed at RTL freeze.

.. list-table:: Outline fixed at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2621.68 µm x 1966.26 µm (4:3), 5.155 mm²
   * - Core
     - 11.04 µm and 10.88 µm inside the die, 5.048 mm²
   * - Utilization at the first placement
     - 44.69% (cells, taps and macros over the core)

The figures come from the first placement of the frozen RTL (run flow-3),
where the die was 2621.64 µm x 1966.23 µm. The RTL change that gave the
AXI4-Lite responses their own reset synchronizer (two flip-flops, asked for
by the sign-off crossings check) moved the 45% outline by 0.04 µm and
0.03 µm; the outline is fixed again at that RTL (run flow-5).

The floorplan script sets these figures directly, so that a later synthesis
or a revision cannot move the outline. They were derived from the frozen
netlist's area as follows. The core area needed is the cell area plus the
macro area less the tap share of the rows (a tap of 0.46 µm every 27.5 µm,
1.67%), over 45% less the tap share. The die is the 4:3 rectangle whose
core, 11.04 µm (24 sites) and 10.88 µm (4 rows) inside it, has that area,
with the width rounded up to 0.04 µm so that the height stays on the 0.01 µm
grid. The die area is 5,154,818 µm², inside the sign-off goal of 5,154,000 to
5,156,000 µm². The floorplan stage still reports the area that 45% would
need, for comparison.

Macros
------

Banks 0 to 3 form a south row in orientation R0 and banks 4 to 7 a north row
in MX, with bank 0 and bank 4 at the west end. The macro has dout1, clk1 and
addr1[0] on its top edge, so the read ports of both rows face a central
channel. Port 0 has din0, wmask0, clk0 and addr0[0] on the bottom edge, so
the write ports face the south and north channels.

A row is 4 x 479.78 µm + 3 x 60 µm = 2099 µm long with channels of 60 µm
between the banks. Banks 3 and 7 keep at least 60 µm clear on their east
side, which leaves about 260 µm at the west end of the core. With 60 µm
south and north channels, the central channel is about
1815 µm - 2 x 397.5 µm - 2 x 60 µm = 900 µm high.

The central channel holds the scheduler and the crossbar at its middle, the
MAC array around them, the accumulators, descrambler, FHT and packer toward
the east, and the writer toward the west. The writer's bus (din0, addr0,
csb0, web0, wmask0) runs along the south and north channels. addr0[7:1],
csb0 and web0 sit on the west edge of each macro.

Seven of the nine read-control pins are not on the top edge. addr1[3:1] and
csb1 sit on the east edge and addr1[7:4] on the bottom edge. Each bank's
read address registers (its addr1 and csb1 flops in bank_scheduler) are
therefore placed at mid-height in the gap east of the bank, which keeps the
three pin groups at about the same distance. Each gap between two banks
carries the read control of the bank to its west and the write control of
the bank to its east.

Macros are placed on the manufacturing grid with their top edges on the row
and track grid. They have halos, and the channel mouths have soft placement
blockages. The southwest corner is kept free of macros for the clock entry,
the resets, the AXI4-Lite slave and the scan ports.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
   * - s_axis_*
     - west
   * - m_axis_*
     - east
   * - clk, rst_n, s_axil_*, scan_en, test_mode, scan_in, scan_out
     - south, at the southwest corner

Power grid
==========

Signals are routed on met1 to met4, and power uses met4 and met5. The grid has
met1 rails along the rows, met4 straps, met5 straps, and a macro grid that
joins each bank's vccd1 and vssd1 pins on met4 to met5. The block's supply
pins are its met5 straps, so the parent level can feed the grid across the
whole block.

The static IR drop must stay within 3% of the supply on each rail. chip_eq is
flat and is the only level, so no share is kept for a parent and the block
takes the whole budget, 54 mV of the 1.80 V supply at which the drop is
analysed. Each macro is taken as 5 mW at full read rate, which is 2.8 mA per
bank and 22 mA for the eight. A bank draws this current through a small area
near its pins, so each macro's supply pins are strapped to the met5 straps
directly above it. The current of the cells comes from the power analysis of
the sustained workload on the final netlist.

Clock tree
==========

The clock enters on the south edge at the southwest corner, beside the
receiver's clock generator. The farthest sinks are the clock pins of bank 7
at the northeast. They lie about 2.3 mm east and 1.4 mm north of the pin, so
they are about 3.6 mm to 3.7 mm of wire away.

A stock tree spends about 0.7 to 0.9 ns per mm at the slow corner, which is
2.6 to 3.3 ns over that distance before a clock gate and two leaf levels are
added. That gives 3.7 to 4.2 ns against the limit of 3.8 ns. The trunk and
the levels below it are therefore built by scripts, and the tree builder
only serves the AXI4-Lite clock.

Sign-off holds every register clock pin to 150 ps of slew at the typical
corner, while the constraints hold clock paths to 0.5 ns at the slow and
fast corners. The tree is built to a slow-corner limit that keeps the first
with margin. In the kit's tables, at the same load and a typical input
slew, the slow corner's output transition is 1.50 to 1.62 times the typical
one for clkbuf_8 and clkbuf_16, and 1.58 to 1.71 times for sdlclkp_4, the
larger ratios at the smaller loads. A slow-corner limit of 0.2 ns therefore
gives at most 0.2 / 1.71 = 117 ps to 0.2 / 1.50 = 133 ps at the typical
corner, 17 ps or more below sign-off's limit. The tree's loads follow from
it.

.. list-table:: Loads for 0.2 ns at the slow corner (ss Liberty, 0.3 ns input slew)
   :header-rows: 1

   * - Cell
     - Load at 0.2 ns
     - Used for
   * - clkbuf_16
     - 0.11 to 0.12 pF
     - taps, middle, leaves
   * - clkbuf_8
     - 0.07 pF
     - not used below the taps
   * - sdlclkp_4
     - 0.035 pF
     - gate clones
   * - clkinv_16
     - 0.19 pF
     - trunk

The trunk is a chain of clkinv_16 inverters in pairs, from the pin north
along the west column and east along the central channel to a hub at the
middle of the taps, at most 0.9 mm apart. The last gap is half as long,
because the trunk's last stage is four inverters side by side, each driving
sixteen hub buffers. The trunk is routed on met3 and met4 with a
double-width, double-spaced rule, and the pairs keep the clock's polarity.
On flow-8 two stages 1 mm apart left the hub 1.1 mm from the last one, which
drove 0.59 pF and slewed 0.79 ns.

The sinks are cut into 64 regions of equal weight by weighted median cuts.
Each region has a tap buffer at its weighted centre and a hub buffer of its
own at the hub, which drives the tap directly. Below a tap, middle buffers
(clkbuf_16, up to 12 nodes and 0.2 pF) drive the leaves (clkbuf_16, up to
24 register pins and 0.09 pF). An upper level is added only where a tap
would drive more than 12 middle buffers or 0.45 pF, and a tap whose nodes
load it with more than 0.25 pF shares them with further taps on its hub net.

The hub nets are the one place where the 0.2 ns is not met. The farthest
taps lie 1.1 to 1.2 mm from the hub, and a clkbuf_16 driving that wire
slews 0.3 to 0.5 ns at the tap on placement parasitics, and more once
routed: a clkbuf_16 slews about 1.5 ns per pF at the slow corner. A relay
buffer midway to each tap kept every hub net under 0.2 ns on flow-8's
placement, but the extra stage moved the tree stage's 98th percentile of
the leaves from 3.41 to 3.62 ns, too close to the insertion limit. The hub
nets drive only tap buffers, so their slew reaches no register pin, but the
constraints' 0.5 ns clock-path limit holds for them.

The timer's own slew check does not apply that limit: report_check_types
applies ``set_max_transition -clock_path`` only to ideal clocks, and once
the tree is built the clocks are propagated, so the tree, global-route and
ECO stages hold clock pins to the design-wide 1.5 ns.
``flow/scripts/clock_path_slew.tcl`` therefore walks each clock from its
port through buffers, inverters and clock gates, and reads the slew at every
pin on an extraction of the routes, at the slow corner with the maximum RC
rules or the typical one with the nominal rules. Two stages relay the clock
nets that it finds near the limit, each with a clkbuf_16 halfway between the
net's driver and the centre of its loads over the relay limit, which then
drives them. The clock_relay stage, between the route and the ECO, relays
every clock net with a load over 0.4 ns at the slow corner (80% of the
limit). A relay adds about 0.2 ns at the slow corner to the registers behind
it, which shortens hold at the fast corner on paths into them, so these
relays go in ahead of the ECO, whose first round balances the leaves again
on its extraction and whose rounds repair setup and hold. The ECO rounds and
the clock_fix and slew_fix stages route the hub nets again, which moves their
slew, so slew_fix measures every clock pin once more, relays what is over
0.45 ns, and fails on any clock pin over 0.5 ns at the slow or the typical
corner. ``tests/clock/check_clock_path.sh`` judges a final database at both
corners.

Each clock gate is cloned beside each group of its registers, up to 24 pins
and an estimated 0.03 pF, so that every gate drives its registers directly
and takes the place of a leaf buffer. Gated and ungated registers then see
the same number of stages below the tap. Without the clones a gate drove
leaf buffers of its own and its registers were about 0.6 ns later than the
others. No clock gate sits on a macro clock pin, and each SRAM clock pin has
a leaf of its own. The group loads are estimated from the pins and a star
of wire to the group's centre, which read low on flow-8: a leaf estimated at
0.09 pF carried 96 fF once routed.

.. list-table:: Stages from the pin to the latest sink at the slow corner (run flow-9, tree stage)
   :header-rows: 1

   * - Stage
     - Cell
     - Delay (ns)
   * - Pin and trunk, four stages to the hub
     - clkinv_16
     - 1.4
   * - Hub, one for each tap
     - clkbuf_16
     - 0.4 to 0.6
   * - Tap
     - clkbuf_16
     - 0.4 to 0.6
   * - Middle
     - clkbuf_16
     - 0.3 to 0.4
   * - Leaf or clock gate
     - clkbuf_16, sdlclkp_4
     - 0.3 to 0.4
   * - Latest sink
     -
     - 3.7

The tree stage reports the slew at every register clock pin at the typical
corner on its placement estimate, and stops the flow above 150 ps.

The routed loads of a few gate clones still come out heavier than the
estimate: on flow-10, four pins behind one clone of the transform's carrier 1
read 150.95 ps in sign-off. A clock_fix stage after the ECO therefore
measures every register clock pin at the typical corner on an extraction of
the routes. A driver with a pin over 0.140 ns that stands over 20 um from
the centre of its registers moves to that centre, into the room that the
decap leaves when taken out, with every other cell locked; no cell is added.
The same stage routes again, inside their pins' box, the clock nets of two or
three pins whose guides reach over 30 um beyond that box, which is what the
ECO's incremental global route leaves behind on pad nets in the transform
region. The trunk, hub and reset-tree nets are routed again in every such
stage, and a trunk or hub net whose guides reach over 300 um beyond its pins'
box gets an L-shaped corridor of guides instead, on met3 along its driver's
row and on met4 along each load's column: on flow-15 the global route sent
one hub round by the north-west, with 0.648 pF of wire, and its registers
were clocked 4.06 ns after the clock pin. Only the changed nets are routed
again, and the stage measures every clock pin again and fails when a pin is
slower than before.

The leaves and gates that arrive early are padded with clkbuf_2 stages to
the 98th percentile of the arrivals, which sets the skew. The insertion
delay must be at most 3.8 ns and the skew at most 0.6 ns over all core_clk
sinks, the macros included.

Pads set on placement parasitics are off once routed. On flow-9 the
transform's buffer entries, behind three pads, came out latest at 3.671 ns
and the packer's entries earliest at 2.987 ns, 0.684 ns of skew. The pads are
therefore set twice more. The balance stage after the first global route
adds a pad in front of each leaf that arrives more than half a pad early and
takes pads off those more than half a pad late, in two rounds with the
changed nets routed incrementally. The target lies half a pad below the
latest leaf that has no pad, since only a padded leaf can be made earlier.
The ECO's first round does the same on its extraction of the detailed
routes, in two passes, without touching a pad on a trunk, hub or tap net.
A pad counts at its measured mean delay (0.21 ns at the slow corner), not
at its nominal 0.28 ns. Within a leaf the sinks spread by under 12 ps, so
the leaves' means set the skew. The floorplan stage prints an insertion
estimate from the placed macro positions, and the project's own script
measures the delay and skew after the tree and on the routed design.

ECO reserve
===========

Revision B puts a choice between carrier 0's first request and the oldest
carrier's first request in front of the first grant. That is about one mux2
level, 0.86 ns at the slow corner with 5% OCV. The added cells land in the
scheduler, at the middle of the central channel, the most crowded region of
the die. From there the bank address registers are 1.1 mm away for banks 0
and 4 and 1.8 mm away for banks 3 and 7, so the grant also drives long,
buffered wires. A reserve of 1 ns would leave only 0.14 ns for new buffers
on those wires.

Every path through the first grant, the bank address registers included,
therefore keeps at least 1.5 ns of setup slack at the slow corner in the
base design. That leaves about 0.6 ns after the mux. The scheduler's region
is also kept below the placement density of its neighbours, so that the
cells of the change can be placed beside the first-grant logic.

The flow holds the reserve as an extra 1.5 ns of setup uncertainty on the
scheduler's registers while it repairs timing at placement and after the
tree. Repair after global routing leaves it out, since with scan_en and
test_mode free it stalled on paths that no repair can mend. The timing ECO
stage on the routed database then restores it on extracted parasitics, in
the functional mode, moving only new and resized cells.

For the ECO the outline, the pins, the macro placement and the clock tree are
frozen. The change may add or move at most 300 cells, and any new flop joins
an existing clock leaf and scan chain.
