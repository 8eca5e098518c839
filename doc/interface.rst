===========================
chip_eq ports and registers
===========================

chip_eq takes the chip words of four HSPA+ carriers on an AXI4-Stream slave,
equalizes, descrambles and despreads them, and sends the SF16 symbols on an
AXI4-Stream master. Coefficients and per-carrier settings are written over
AXI4-Lite. The stream ports run on clk (core_clk) and the register port on
s_axil_aclk (lite_clk). The internal structure, the latency and the clock
periods are given in *chip_eq specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock.
   * - rst_n
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - s_axis_tdata
     - in
     - 32
     - clk
     - Two samples of one chip (see Sample input).
   * - s_axis_tuser
     - in
     - 3
     - clk
     - Bits 1:0 carrier, bit 2 first chip of a radio frame.
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - Word valid. There is no tready.
   * - m_axis_tdata
     - out
     - 32
     - clk
     - Bits 15:0 I and bits 31:16 Q of one symbol, signed.
   * - m_axis_tuser
     - out
     - 6
     - clk
     - Bits 5:4 carrier, bits 3:0 OVSF code number (1 to 15).
   * - m_axis_tlast
     - out
     - 1
     - clk
     - High on code 15, the last word of a symbol group.
   * - m_axis_tvalid
     - out
     - 1
     - clk
     - Symbol word valid.
   * - m_axis_tready
     - in
     - 1
     - clk
     - Downstream ready.
   * - s_axil_aclk
     - in
     - 1
     -
     - Register clock.
   * - s_axil_aresetn
     - in
     - 1
     - asynchronous
     - Register port reset, active low.
   * - s_axil_awaddr
     - in
     - 12
     - s_axil_aclk
     - Write address. Bits 1:0 are ignored.
   * - s_axil_awprot
     - in
     - 3
     - s_axil_aclk
     - Ignored.
   * - s_axil_awvalid
     - in
     - 1
     - s_axil_aclk
     - Write address valid.
   * - s_axil_awready
     - out
     - 1
     - s_axil_aclk
     - Write address ready.
   * - s_axil_wdata
     - in
     - 32
     - s_axil_aclk
     - Write data.
   * - s_axil_wstrb
     - in
     - 4
     - s_axil_aclk
     - Ignored. Every write updates the whole register.
   * - s_axil_wvalid
     - in
     - 1
     - s_axil_aclk
     - Write data valid.
   * - s_axil_wready
     - out
     - 1
     - s_axil_aclk
     - Write data ready.
   * - s_axil_bresp
     - out
     - 2
     - s_axil_aclk
     - Write response, OKAY or SLVERR.
   * - s_axil_bvalid
     - out
     - 1
     - s_axil_aclk
     - Write response valid.
   * - s_axil_bready
     - in
     - 1
     - s_axil_aclk
     - Write response ready.
   * - s_axil_araddr
     - in
     - 12
     - s_axil_aclk
     - Read address. Bits 1:0 are ignored.
   * - s_axil_arprot
     - in
     - 3
     - s_axil_aclk
     - Ignored.
   * - s_axil_arvalid
     - in
     - 1
     - s_axil_aclk
     - Read address valid.
   * - s_axil_arready
     - out
     - 1
     - s_axil_aclk
     - Read address ready.
   * - s_axil_rdata
     - out
     - 32
     - s_axil_aclk
     - Read data.
   * - s_axil_rresp
     - out
     - 2
     - s_axil_aclk
     - Read response, always OKAY.
   * - s_axil_rvalid
     - out
     - 1
     - s_axil_aclk
     - Read data valid.
   * - s_axil_rready
     - in
     - 1
     - s_axil_aclk
     - Read data ready.
   * - scan_en
     - in
     - 1
     - static in func
     - Scan shift enable. It opens the clock gates.
   * - test_mode
     - in
     - 1
     - static in func
     - Test mode. It makes the reset synchronizers pass the raw resets.
   * - scan_in
     - in
     - 8
     - scan clock
     - Scan chain inputs.
   * - scan_out
     - out
     - 8
     - scan clock
     - Scan chain outputs.

The m_axis and s_axil outputs are driven straight from registers, and
m_axis_tready reaches no output through logic.

Clocks
======

s_axil_aclk must be divided from the source of clk, at twice the period of
clk, with each of its rising edges on a rising edge of clk. In functional use
scan_en and test_mode are held at 0. In scan shift both are held at 1, and
both clock ports carry the scan clock.

Sample input
============

A word is taken when s_axis_tvalid is high at a rising edge of clk. The port
has no backpressure. A word carries one chip of the carrier in
s_axis_tuser[1:0] as two samples, each with 8-bit signed I and Q.

.. list-table:: Sample word
   :header-rows: 1

   * - Bits of s_axis_tdata
     - Content
   * - 7:0
     - I of sample 0, on time
   * - 15:8
     - Q of sample 0
   * - 23:16
     - I of sample 1, half a chip later
   * - 31:24
     - Q of sample 1

The design is built for one word per carrier per chip period on average,
with bursts of up to 8 words of one carrier after a gap, one carrier at a
time. Longer bursts are taken as well until the pending limit is reached.

Each carrier has a 9-bit chip counter. It is 0 after a core reset and
advances by one on each written word of its carrier. A dropped word does not
advance it. The chip index c of a word is the counter value with which it is
written.

Equalizer
=========

Each written word produces one equalized chip of its carrier, and the chips
of a carrier leave the equalizer in the order of c. For chip c the window
ends at chip e = c - DELAY (mod 512) and holds chips e - 15 to e. Window chip
0 is e - 15, the oldest.

Tap t (0 to 31) multiplies sample t mod 2 of window chip t div 2 by the
coefficient of tap t. Samples are 8-bit signed and coefficients 12-bit
signed, each with I and Q. The product has no conjugate:
``(xi + j xq)(ci + j cq) = (xi ci - xq cq) + j (xi cq + xq ci)``.

The 32 products are summed into 26-bit signed I and Q, which never overflow.
With n the GAIN_SHIFT of the carrier, each of I and Q is then rounded and
saturated:

* ``v = (sum + (1 << (n - 1))) >>> n`` for n from 1 to 15, and ``v = sum``
  for n = 0. The shift is arithmetic, so a half rounds up.
* v is saturated to 12-bit signed, -2048 to 2047.

Descrambler
===========

Each carrier has a Gold-code generator for the downlink scrambling code
(3GPP TS 25.213, section 5.2.2), with states x[17:0] and y[17:0]. Bit i of a
state is the sequence element i steps ahead, and ``^`` below is exclusive
or. For each chip the generator gives two code bits::

    zI = x[0] ^ y[0]
    zQ = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10]
         ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15]

cI is +1 when zI is 0 and -1 when zI is 1, and cQ follows from zQ in the
same way. The chip is multiplied by the conjugate of the code, which gives
the 13-bit signed values ``I' = I cI + Q cQ`` and ``Q' = Q cI - I cQ``. The
one result that does not fit, +4096, which arises only when I and Q are
both -2048, saturates to +4095. The states then advance::

    x <= {x[0] ^ x[7], x[17:1]}
    y <= {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]}

zI and zQ are z_n(i) and z_n((i + 131072) mod 262143) of that section.
The generator is loaded with x = SCRAMBLE_X of the carrier and y = 0x3FFFF
at a chip that is flagged as a frame start, before that chip is used, and at
a core reset.

The reference chip of an equalized chip is window chip 8, which is chip
e - 7. The equalized chip whose reference chip is marked is flagged as a
frame start. A chip is marked when its word has s_axis_tuser[2] high and is
written. Markers that are early, repeated or missing are covered under
Frame markers.

Because the code and the symbol boundaries follow the reference chip, the
coefficients must put the main path on window chip 8 (taps 16 and 17). The
taps of window chips 9 to 15 then take the later echoes and those of window
chips 0 to 7 the earlier ones.

Despreader
==========

Each carrier counts its descrambled chips with a symbol chip index i from 0
to 15. The index restarts at 0 on a flagged chip and at a core reset, and
otherwise counts modulo 16. A flagged chip discards a partly collected symbol
of its carrier, and no group is sent for it.

A dropped word leaves a gap in the chips of its carrier, and the code and
the symbol boundaries after the gap are one chip off. The carrier is
therefore muted from the equalized chip whose reference chip is the first
chip written after the gap, up to the next frame start. If that first chip
is itself marked, its frame start wins and the carrier is not muted. No group is sent
for a symbol that holds a muted chip, and SYMBOL_DROPS does not count it.
The gap is covered in more detail under Pending limit.

After chip 15 the 16 chips X[0] to X[15] are transformed in natural
Hadamard order, separately for I and Q. Output Y[r], for r from 0 to 15, is
the sum of all X[i], each taken with a minus sign when the number of ones in
r AND i is odd. Y is 18-bit signed.

OVSF code n of SF16 (3GPP TS 25.213, section 5.2.1) is row bitrev4(n) of
that matrix, where bitrev4 reverses the four bits of n. The I and Q of the
symbol of code n are ``Y[bitrev4(n)] >>> 1`` of the I and Q transforms, an
arithmetic shift that rounds down, and are 16 bits wide. Code 0 is
not sent.

Symbol output
=============

The symbols of one transform form a group of 15 words, codes 1 to 15 in
ascending order, with m_axis_tlast high on code 15. The words of two groups
never interleave.

Groups of one carrier leave in the order of their symbols. The order of
groups between carriers is free, and so is the timing of a group relative to
its input, because the carriers share one transform engine and one output
queue.

The port follows the AXI4-Stream handshake. m_axis_tready may be low for any
length of time. The output queue holds 16 words, the one on the m_axis
outputs included. When a group is ready and
the queue has fewer than 15 free entries, the whole group is dropped and
SYMBOL_DROPS counts it. A delivered group is therefore always whole. With
m_axis_tready high in every cycle no group is dropped.

Register interface
==================

AWREADY and WREADY rise at the first rising edge of s_axil_aclk at which
AWVALID and WVALID are both high while AWREADY and BVALID are low and neither
domain is in reset, and the write is accepted at the next edge. ARREADY
rises in the same way with ARVALID, ARREADY and RVALID. A ready is high only
in the cycle of its handshake. The register holds the new value by the time
BVALID rises, in the cycle after the handshake, and BVALID stays high until
BREADY. RVALID and RDATA follow a read handshake in the next cycle and stay
until RREADY. RDATA holds the value that the register had just before the
rising edge of the read handshake. Reads and writes are independent
channels and can be accepted in the same cycle.

Addresses are byte addresses of 32-bit registers. Bits of a register outside
its fields read as 0 and are ignored on writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 18 16 8 40 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset (core)
   * - 0x000
     - INPUT_DROPS
     - RO
     - Byte k counts the dropped words of carrier k, saturating at 255.
     - 0
   * - 0x004
     - SYMBOL_DROPS
     - RO
     - Bits 15:0 count the dropped symbol groups, saturating at 65535.
     - 0
   * - 0x010 + 4k
     - CARRIER_CFG k
     - RW
     - Bits 8:0 DELAY (0 to 480), bits 19:16 GAIN_SHIFT.
     - 0
   * - 0x020 + 4k
     - SCRAMBLE_X k
     - RW
     - Bits 17:0 x state of the carrier's scrambling code.
     - 0x00001
   * - 0x400 + 4 (32k + t)
     - COEF k, t
     - WO
     - Bits 11:0 I and bits 27:16 Q of tap t of carrier k, signed.
     - none

k is the carrier (0 to 3) and t the tap (0 to 31). Bit i of SCRAMBLE_X is
x(n + i) for scrambling code n, where x is the sequence of 3GPP TS 25.213,
section 5.2.2, that starts with x(0) = 1 and x(1) to x(17) = 0. The reset
value is code 0.

COEF registers read as 0 and are not reset, so you must write all 32 taps of
a carrier before its output is meaningful. A core reset leaves them
unchanged. Writes to INPUT_DROPS and SYMBOL_DROPS are ignored. Other
addresses read as 0 and ignore writes. All of these respond OKAY.

A new DELAY applies from the core cycle after the write is applied, which is
before BVALID rises, and it applies to chips that are already pending. A
GAIN_SHIFT applies to chips rounded after its write. A SCRAMBLE_X value is
used at the next load of the generator, so the change takes effect at the
next frame start of its carrier.

Limits and shared resources
===========================

Pending limit
-------------

A chip is pending from the second cycle after its word is on the port until
its last read is granted. A carrier can have at most 16 pending chips. A
word is dropped when its carrier has 16 pending chips in the cycle after the
word is on the port, counted before any chip retires in that cycle. A
dropped word is not written, does not advance the chip counter and does not
mark a frame start. INPUT_DROPS counts it. A dropped word is counted in
INPUT_DROPS at the rising edge of clk that ends the cycle after the word is
on the port.

No word is dropped while every carrier keeps the contract. Under revision B a carrier 0 that stays
beyond it takes the first grant whenever it holds three or more pending
chips, and the other carriers can then drop words. The worst case is a burst of
8 words of one carrier while the other three carriers are due, followed by
the carrier's next word at the usual rate. The other carriers take up to 24
of the 40 grant slots of a chip period, so the burst drains by one chip a
period while its carrier stays close to 9 pending chips. With a limit of 8
the next word of that carrier would have been dropped.

The chip counter value at a drop is the first chip after the gap. A carrier
holds one gap at a time, until the carrier is muted at it (see Despreader).
The gap is released when the equalized chip whose reference chip is the
first chip after the gap reaches the descrambler, 8 cycles after the last
read of that chip is granted.

A drop while a gap is held opens no second gap, because the carrier stays
muted from the held gap to its next frame start. Such a drop discards a
stored marker that was written after the held gap, so the mute lasts until
the frame start of a marker written after the last drop. A marker written
before the held gap is kept. A drop in the cycle in which the held gap is
released opens a new gap.

Alignment delay and bank conflicts
----------------------------------

A CARRIER_CFG write with a DELAY above 480 gets SLVERR and changes nothing,
GAIN_SHIFT included. A write with DELAY up to 480 responds OKAY.

The limit keeps a read and a write of one address out of the same cycle,
where the read data of the macro would be undefined. The oldest chip that a
read can still need is the first window chip of the oldest pending chip,
c_head - 15 - DELAY. The newest chip that can be written while that read is
in flight is at most c_head + 16, because at most 16 chips are pending. A
read and a write meet on one bank and address only when their chips are a
multiple of 512 apart. With DELAY at most 512 - 16 - 16 = 480 they are at
most 511 chips apart, so they never meet.

Two reads never share a bank in one cycle, because the scheduler gives the
second grant only to a read that does not overlap the first.

Two chips in one cycle
----------------------

Two chips of different carriers can finish equalization in the same cycle.
Both are taken, and each appears in the symbol stream of its carrier.

Settings changed during traffic
-------------------------------

A chip that is equalized while the taps, the DELAY or the GAIN_SHIFT of its
carrier change may mix old and new values, tap by tap and read by read.
Change these settings only while the carrier is idle, with no chip pending
or in the equalizer. A SCRAMBLE_X write whose response arrives before the
word of a marked chip is used at that frame start.

Register access in one cycle
----------------------------

A read accepted in the same cycle as a write to the same register returns
the old value. A read accepted in any later cycle returns the new value.

Frame markers
-------------

A marker is stored when its word is written and is used when the equalized
chip whose reference chip is the marked chip reaches the descrambler, DELAY
+ 7 chips later. At that chip the generator is loaded and the symbol chip index
restarts.

* A marker that comes early, before the current symbol is complete,
  restarts the carrier at its chip. The partly collected symbol is
  discarded.
* A second marker that arrives before the first is used replaces it. The
  first is lost, and the carrier restarts only at the second.
* If a marker is missing, the generator and the symbol chip index run on
  without a restart.

A CARRIER_CFG write that changes DELAY discards a stored marker or gap of its
carrier that no later equalized chip takes as its reference chip. With the
carrier idle and chip counter c, the next equalized chip is c, and its
reference chip is c - DELAY - 7 at the new DELAY. A marker or gap at chip m
is kept when (m - (c - DELAY - 7)) mod 512 is at most DELAY + 7. A marker
lies on a written chip, so it is kept up to DELAY + 6. A gap left by a
dropped last word lies on chip c itself, which chip c + DELAY + 7 takes as
its reference chip. Only a lower DELAY can discard anything. A discarded gap
mutes nothing and leaves the carrier free to hold the next gap.

After any DELAY change, the code and the symbol boundaries of the carrier
are aligned again only at its next frame start.

Resets
======

Each reset acts on its domain. Both resets are asynchronous inputs. Each is
caught at once, even a pulse shorter than a clock period, and takes effect
at the first or second rising edge of its domain's clock after it asserts.
Every register and every output of the block therefore changes only at a
clock edge. A transfer is not accepted on a port while the logic behind it
is in reset.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Part
     - rst_n asserted
     - s_axil_aresetn asserted
   * - Sample input
     - Words are ignored and not counted.
     - Undisturbed.
   * - Core state
     - Chip counters, pending chips, markers, gaps, mutes, generators,
       symbol chip indices and the output queue are cleared. INPUT_DROPS, SYMBOL_DROPS,
       CARRIER_CFG and SCRAMBLE_X take their reset values. Coefficients and
       bank contents are kept.
     - No register changes.
   * - Symbol output
     - m_axis_tvalid is low. A group that was being sent is cut off.
     - Undisturbed.
   * - AXI4-Lite
     - The readies rise at no edge of s_axil_aclk later than the second
       after rst_n asserts, and stay low until the core is out of reset. A
       response that is already pending is still delivered.
     - The readies rise at no edge of s_axil_aclk later than the second
       after s_axil_aresetn asserts. BVALID and RVALID are low from the
       first or second edge. A transaction in progress is abandoned.

A write that has received its response is not lost to a core reset, and a
coefficient it wrote keeps its value. A write accepted less than one core
cycle before rst_n asserts may be lost, although its response is still
delivered. In the same way, a write accepted less than one core cycle
before s_axil_aresetn asserts may be lost, and one accepted earlier is
applied even when the lite reset cuts off its response.

A ready that rose before its reset took effect still completes its
handshake at the next edge, up to the third edge of s_axil_aclk after the
reset asserts, because the master takes that handshake too. After rst_n,
such a write gets its response and is applied one core cycle after its
handshake, like any other write, so a register that the core reset clears
takes its value only if that reset has ended by then.
After s_axil_aresetn, such a write is applied, and its response is cut off.
A write is always applied whole or not at all, because every register and
clock gate that it loads takes the same decision at one core edge.

Neither reset applies a write that was not accepted, and neither applies an
accepted write a second time. This holds for a reset pulse of any length,
one shorter than a cycle of clk included.

The banks are not cleared by reset. An equalized chip whose window holds a
chip that has not been written since the last core reset is undefined, and
so is each symbol built from it. After a reset these are the first
15 + DELAY chips of each carrier.

First cycles after a reset
--------------------------

Words at the first and second rising edges of clk after rst_n rises are
ignored and not counted. The word at the third edge is chip 0 of its
carrier.

An AXI4-Lite access that is presented in the first cycle after either reset
ends keeps its valid signals high, as AXI4-Lite requires. It is accepted
within eight cycles of s_axil_aclk after the reset ends and then completes
as usual. After a core reset a read
returns the reset value. After a lite reset alone the registers hold the
values they had before it.
