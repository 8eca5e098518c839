=====================
chip_eq design review
=====================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete
cases through it and reported each fault with a case that fails. Every
finding below was fixed in the plan, *chip_eq specification*. The last
column names the test or run that covers each finding and its state, and a
finding counts as closed only when that test or run passes.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 8 33 27 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Coverage
   * - DR-1
     - serious
     - With one word per carrier every 20 cycles no carrier has more than
       two pending chips, so revision B never acts and its grant trace
       equals the base trace. Carrier 1 at cycle 0 and carrier 0 at cycles
       1, 2 and 3, with windows starting at banks 0 and 4, give carrier 0
       three pending chips from cycle 5.
     - The input allows bursts of up to 8 words of one carrier. A burst
       workload is added, and both revisions are compared with the model on
       both workloads.
     - tests/trace on the sustained, burst, drop and pair_retire
       workloads: the base RTL, the synthesized netlist and the final
       netlist of release run flow-13 pass, and revision B's patched RTL
       passes against revision B's model, whose burst trace leaves the base
       trace at cycle 405 (doc/plan.rst). Revision B's final netlist is
       compared in run flow-14, where revision B is signed off, by
       tests/trace (hand-off comparison, four workloads, 12 of 12 with
       the RTL and synthesized netlist) and by the grant-trace extra bench
       of its sign-off run (gatesim, 24 of 24); flow-13's final netlist of
       revision B passed the same. Testbench run burst passes.
   * - DR-2
     - serious
     - Latency at the symbol port is not fixed. Four frame-aligned
       carriers 5 cycles apart are all uncontended, but the shared FHT
       engine takes 32 cycles per transform and the packer 15 cycles per
       symbol, so the last carrier's symbols leave 40 to 80 cycles later.
     - Latency is measured chip by chip at the output of
       carrier_accumulator against the model. The testbench reports only
       FIGURE chip_cycles.
     - tests/latency.
   * - DR-3
     - serious
     - The window ends at chip c - DELAY, so at a DELAY of 1 the latency
       from that chip's word is 34 cycles.
     - The 15-cycle limit applies at a DELAY of 0. A nonzero DELAY holds a
       carrier back by whole chip periods on purpose.
     - tests/latency, run at a nonzero DELAY.
   * - DR-4
     - serious
     - At a DELAY of 496 window chip c - 511 shares bank and address with
       chip c + 1, and the first read of chip c returns the new chip.
     - The DELAY range leaves room for the window and 16 pending chips,
       so DELAY is at most 512 - 16 - 16 = 480. Larger values are refused
       with SLVERR.
     - Testbench runs delay_max and registers.
   * - DR-5
     - serious
     - A stock clock tree over the 3.6 mm from the southwest pin to the
       northeast banks gives 3.7 to 4.2 ns at the slow corner, against a
       limit of 3.8 ns.
     - A scripted trunk about 1 mm a stage on met3 and met4 and a scripted
       tree below its taps, with no clock gate on a macro clock pin. The
       trunk of clkbuf_16 stages gave 4.73 ns (route-1), so the trunk became
       a clkinv_16 pair and the gates are cloned beside their registers
       (cts-2).
     - tests/clock after the tree stage of flow-3: 3.680 ns and 0.498 ns of
       skew at ss with placement parasitics. Not yet measured on a
       routed design, listed in signoff/pending.
   * - DR-6
     - serious
     - A lite reset alone after an odd number of writes flips the write
       toggle and writes 0 to address 0. A core reset alone lets two writes
       complete with OKAY and vanish.
     - Each domain's reset state reaches the other through a synchronizer.
       The readies stop rising within two lite edges of either reset
       asserting, every handshake that the master sees is answered, and
       the core reloads its toggle copy without writing during a lite
       reset.
     - Testbench runs core_reset and lite_reset.
   * - DR-7
     - serious
     - Revision B can retire two chips of different carriers in one cycle.
       A final stage that takes one chip per cycle passes every base test
       and drops a chip after the ECO.
     - The final stage of carrier_accumulator and the descrambler input
       take two chips per cycle in the base design.
     - Testbench run contention, with a pattern that retires two chips in
       one cycle under the base rule (the failing case above does so only
       under revision B), and the latency case latency_dual_retire. Both
       pass.
   * - DR-8
     - serious
     - At 4 or 6 lanes the read map, the overlap table and the latency
       differ from those for 8 lanes.
     - The RTL accepts only LANES = 8, and the map, the overlap table and
       the latency are given for that value.
     - chip_eq.sv fails elaboration for any LANES other than 8, and the
       model implements eight lanes only.
   * - DR-9
     - minor
     - An ECO reserve of 1 ns is about one mux2 at the slow corner with OCV
       (0.86 ns), and the paths to the far bank address registers are
       longer than the loop.
     - Every path through the first grant, the bank address registers
       included, keeps 1.5 ns of setup slack in the base design.
     - The finish stage's timing of the four first-grant paths in release
       run flow-13: 1.601, 2.082, 1.712 and 1.632 ns at ss on the extracted
       routes, so the reserve is met in the base. Revision B's change used
       it and more: in flow-13 its layout missed setup at ss by 2.727 ns
       on the paths from the pend and step registers through the new first
       grant, and in run flow-14 its sizing sessions closed those paths
       (setup +0.204 ns at ss in its sign-off run; runs/flow-14.rst).
       Earlier, with the window
       start computed in the grant cycle (place-2), the address registers
       kept as little as -0.003 ns.
   * - DR-10
     - minor
     - Seven of the nine read-control pins of each macro are on its east
       and bottom edges, so only dout1, addr1[0] and clk1 face the central
       channel.
     - Each bank's address registers sit at mid-height east of the bank,
       and banks 3 and 7 keep 60 µm clear on their east side.
     - tests/floorplan passes on the placed design. Global route of the
       placed design ends with no overflow.
   * - DR-11
     - minor
     - The load is 32 of 40 grant slots, but grants fall in 17 to 20 of
       the 20 cycles, never in only 16.
     - The load is stated as 32 of 40 slots with no spare cycle.
     - Testbench run workload and the grant trace.
   * - DR-12
     - minor
     - A natural-order transform that passes its row index on reports code
       1 as code 8.
     - The code field carries the OVSF code number, the bit reversal of the
       transform row.
     - Testbench run frames.

A second review of the plan, by reading only, raised six more cases. Each
is listed below with the test that runs it on the design.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 7 8 33 27 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Coverage
   * - DR-13
     - serious
     - The plan gives no scaling after the transform. Sixteen descrambled
       chips of up to 4095 sum to 65,520, which wraps in a 16-bit output,
       so one strong code can be sent with the wrong sign.
     - None needed in the design: the transform carries 18 bits and each
       symbol is Y >>> 1, which always fits 16 bits, and +4096 from the
       descrambler saturates to +4095.
     - Testbench run full_scale, with chips at 2031 and at saturation.
   * - DR-14
     - serious
     - Carriers 1 to 3 deliver words in cycles 0 to 2, carrier 0 releases
       8 words in cycles 3 to 10 and its next word comes in cycle 13. Only
       about 25 reads are granted by then, so carrier 0 still has 8 pending
       chips and the word is dropped, which puts its code and symbols one
       chip off until the next frame start.
     - The pending limit is 16 chips and DELAY is limited to 480. A drop
       beyond the input contract mutes its carrier from the gap to the
       next frame start.
     - Testbench run burst (the case itself at four delays, and a 40-word
       burst with drops), model workload drop, tests/trace.
   * - DR-15
     - serious
     - A lite reset that clears the write toggle and the held write at
       once, after an odd number of writes, makes the core write address 0
       with data 0 before the reset reaches it.
     - None needed in the design: the toggle clears at a clock edge while
       either reset is held, and the held write is kept.
     - tests/resets (lite resets of 0.6 to 130 ns at 13 phases) and
       testbench run lite_reset.
   * - DR-16
     - serious
     - The frame start falls on the window whose newest chip is marked,
       while coefficients put the main path near the middle of the window,
       so the code and the symbol boundaries are 7 or 8 chips off with real
       coefficients.
     - Window chip 8 is the reference chip. A frame starts on the
       equalized chip whose reference chip is marked, and the coefficients
       put the main path on taps 16 and 17.
     - Testbench run frame_reference, model check of the frame chip in
       every workload.
   * - DR-17
     - serious
     - A core reset alone, after an odd number of writes, lets the cleared
       toggle differ from the core's copy once the core is out of reset, so
       the last write is applied again into a freshly reset register.
     - The core ignores the toggle until the AXI4-Lite side, which clears
       it, has itself left reset, as seen through a core synchronizer.
     - tests/resets (core resets of 0.6 to 130 ns at 13 phases) and
       testbench run core_reset_writes.
   * - DR-18
     - serious
     - The plan defines no outcome for a full symbol queue while
       m_axis_tready is low, so a symbol can lose codes or its last word.
     - None needed in the design: the specification holds 16 words,
       drops a whole group that does not fit, counts it in SYMBOL_DROPS and
       sets m_axis_tlast on code 15.
     - Testbench run backpressure, with an 800-cycle stall on four
       carriers.
