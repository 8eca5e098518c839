=================================================
flow-4: the slew limit that cut long nets finely
=================================================

This run takes the same frozen RTL as flow-3 (commit ``2bc0997``) through
the flow with one change in the constraints: the design's slew limit is the
cell library's 1.5 ns instead of 0.5 ns, and clock paths keep 0.5 ns.

Diagnosis
=========

flow-3 kept 1.17 ns on the worst path through the first grant after its
tree stage (placement parasitics), but only -0.064 ns after global routing
and repair (global-route parasitics), read from its
``10_global_route.odb``::

    fg: oldest[3]  -0.064 ns to u_scheduler/bank_addr1[37]$_DFFE_PN0P_/D

The path leaves the scheduler at (1502, 721) µm and ends at bank 4's
address logic at (951, 1627) µm, 1.45 mm away. On the way it passes 22
``buf_6`` repeaters named ``wire*``, each loaded with 14 to 19 fF, about
70 µm of wire, and each taking 0.22 ns: 4.9 ns in all::

     1    0.016    0.052    0.222   10.628 v u_scheduler/wire1155/X (sky130_fd_sc_hd__buf_6)
     1    0.017    0.053    0.224   10.852 v u_scheduler/wire1154/X (sky130_fd_sc_hd__buf_6)
     1    0.015    0.051    0.221   11.073 v u_scheduler/wire1153/X (sky130_fd_sc_hd__buf_6)

The chain was already there after the placement stage's ``repair_design``
(``wire1114`` to ``wire1136``). Repair was run again on flow-3's
scan-stitched database (``6_scan_stitch.odb``) with the repair stage's
settings and one change at a time, and the net from ``u_scheduler/_20571_``
to ``bank_addr1[37]`` read before timing repair:

.. list-table:: One change at a time, before timing repair, placement parasitics
   :header-rows: 1

   * - Change
     - Repeaters on the net
     - Slack to bank_addr1[37] (ns)
     - Worst first-grant path (ns)
   * - wire estimates on met2 instead of met1
     - 17 (2 buf_2, 15 buf_6)
     - +1.271
     - +0.055
   * - wire estimates on met3
     - 26 (1 buf_2, 25 buf_6)
     - -0.497
     - -2.520
   * - -max_wire_length 600
     - 26
     - +0.407
     - -0.995
   * - design slew limit 1.5 ns
     - 6 buf_8, about 270 µm apart, 1.7 ns in all
     - +2.103
     - +0.340

The 0.5 ns limit, set on the whole design to stand in for the SRAM view's
unusable 0.04 ns on its address pins, made ``repair_design`` cut every
long net into short pieces. Under the library's own 1.5 ns the same net
takes six repeaters. The constraints now set 1.5 ns on the design and keep
0.5 ns on clock paths; the flow's run-time copy of the SRAM view holds the
SRAM's inputs to the view's 0.5 ns default, and sign-off holds the address
and mask pins to the constraints' 1.5 ns (``[[timing.macro_pin]]``).

Every back-end stage now prints the slack through each kept
``u_scheduler/oldest`` net.

Run
===

The synthesis inputs are unchanged, so the run took flow-3's netlist and
ran every later stage on 8 threads (commit ``db464d0``, worktree build of
its own). The floorplan derived the same outline, 2621.64 x 1966.23 µm, and
the first placement read 44.69%, as in flow-3.

.. list-table:: flow-3 and flow-4, stage by stage (setup at ss, hold at ff)
   :header-rows: 1

   * - Stage
     - flow-3
     - flow-4
   * - Repair at placement: buffers for slew and capacitance
     - 6,771 in 4,226 nets
     - 2,271 in 1,215 nets
   * - Repair at placement: time, and slack with the 1.5 ns reserve held
     - 30 min, -0.408 ns
     - 8 min, +0.013 ns
   * - Detailed placement: setup WNS
     - +0.95 ns
     - +1.01 ns
   * - Tree stage: setup, hold
     - +0.748, +0.073 ns
     - +0.661, +0.080 ns
   * - Tree stage: worst first-grant path
     - +1.17 ns
     - +1.71 ns
   * - Tree stage: insertion and skew at ss (tests/clock, placement parasitics)
     - 3.680, 0.498 ns
     - 3.539, 0.408 ns
   * - Tree stage: insertion and skew at ff
     - 1.452, 0.187 ns
     - 1.440, 0.198 ns
   * - Global routing: overflow, setup, hold
     - 0, -0.114, +0.060 ns
     - 0, -0.208, +0.069 ns
   * - After repair, second global route, antennas and decap: setup, hold
     - -0.263, +0.059 ns
     - +0.286, +0.087 ns
   * - Same: worst first-grant path
     - -0.064 ns
     - +0.689 ns
   * - Global-routing stage time
     - about 1 h 30 min
     - 33 min
   * - Cell-area bins of 20 µm above 80% after global routing
     - 548
     - 329

Setup after global routing fails in flow-3 only on rst_n through the reset
synchronizer's test bypass, which the flow times with test_mode free; in
flow-4 no path fails. The first-grant paths still lose about 1 ns from the
tree stage to the global-route estimate, so the reserve is short after
global routing::

    global_route_repaired: first grant through oldest[0]   1.066 ns to u_scheduler/ahead[53]$_DFF_PN0_/D (1.5 ns needed)
    global_route_repaired: first grant through oldest[1]   0.689 ns to u_scheduler/cross_distance[32]$_DFF_PN0_/D (1.5 ns needed)
    global_route_repaired: first grant through oldest[2]   1.168 ns to u_scheduler/cross_distance[32]$_DFF_PN0_/D (1.5 ns needed)
    global_route_repaired: first grant through oldest[3]   1.079 ns to u_scheduler/ahead[53]$_DFF_PN0_/D (1.5 ns needed)

Repair after global routing does not hold the reserve (``runs/flow-3.rst``).
A timing ECO stage on the routed database (``flow/scripts/eco.tcl``) is
written to restore it on extracted parasitics in the functional mode, but
has not yet run on a routed database.

Its repair step was tried on flow-4's ``10_global_route.odb`` with
global-route parasitics, decap and fill taken out first, scan_en and
test_mode held at 0 and the 1.5 ns reserve on the scheduler's registers
(a scratch script, not committed). The reserve took the worst slack from
+0.29 to -0.95 ns; ``repair_timing`` ended in 54 seconds at +0.001 ns with
the reserve, after resizing 51 cells, adding 15 buffers and cloning 6
gates, and the first-grant paths then kept::

    try: oldest[0]   1.645 ns to u_scheduler/bank_addr1[56]$_DFFE_PN0P_/D
    try: oldest[1]   2.004 ns to u_scheduler/cross_distance[32]$_DFF_PN0_/D
    try: oldest[2]   1.657 ns to u_scheduler/bank_addr1[33]$_DFFE_PN0P_/D
    try: oldest[3]   1.737 ns to u_scheduler/ahead[13]$_DFF_PN0_/D

So the stall that made ``route.tcl`` drop the reserve came from the paths
through the test bypass, which the functional mode removes, and not from
the reserve itself. Destroying the decap after the parasitics were
estimated stopped the first try with ``EST-0104`` (inconsistent parasitics
state), so the ECO stage now takes decap and fill out before it extracts.

The whole stage was then run on the same global-route database in a
scratch copy (not committed) that estimates parasitics from the global
routes instead of extracting them and leaves out detailed routing. It
changed 70 cells and marked 146 nets for routing again, legalized them with
every other cell locked, routed them globally and refilled the decap::

    eco: 70 cells added, resized or moved, 0 removed, 146 nets to route again
    eco: first grant through oldest[0]   1.509 ns to u_scheduler/bank_addr1[17]$_DFFE_PN0P_/D (1.5 ns needed)
    eco: first grant through oldest[1]   1.982 ns to u_scheduler/cross_distance[32]$_DFF_PN0_/D (1.5 ns needed)
    eco: first grant through oldest[2]   1.657 ns to u_scheduler/bank_addr1[33]$_DFFE_PN0P_/D (1.5 ns needed)
    eco: first grant through oldest[3]   1.737 ns to u_scheduler/ahead[13]$_DFF_PN0_/D (1.5 ns needed)

Setup (+0.286 ns) and hold (+0.087 ns) were unchanged. Its extraction and
detailed routing have not run.

Detailed routing converged where flow-3's stalled, with the passes taking
12, 21, 21, 18, 22, 7, 4 and 3 minutes::

    52,188  28,254  27,544  5,849  888  276  241

At 16:39 a command meant to stop flow-3's stalled router also matched this
run's router, which stopped in its seventh pass. The detailed stage was
started again at 16:42 from the same global-route database, on the same 8
threads. It repeated the first passes' counts exactly and reached no marker
after 14 passes and 1 h 30 min, with the passes from the fourth on much
shorter than flow-3's::

    52,188  28,254  27,544  5,849  888  276  241  180  166  110  70  4  4  0

check_antennas then found 71 nets (95 pins) over the ratio, and the first
round of the stage's antenna repair began at 18:33. A round takes out every
decap and fill cell, inserts diodes, fills every gap again and routes in
detail once more. The refill changed the obstructions all over the die, so
the router started again from 8,101 markers and needed 14 passes and an
hour to reach none::

    8,101  2,257  1,929  ...  216  150  ...  6  0

The round left 8 nets over the ratio, and a second round began at 19:36.
Taking out and refilling only the gaps where diodes go, or repairing with
more margin on the global routes so that no round is needed, would save
most of that hour; neither has been tried.
