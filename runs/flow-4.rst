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

Detailed routing again, and antennas in the ECO stage
=====================================================

The second antenna round was stopped by the end of a session at 20:02, so
no routed database of flow-4 was written. Since a round of the route stage
cost a full detailed routing pass (about an hour, 12 minutes of it pin
access, with 8,101 markers to start from), the round was taken out of the
route stage (commit ``04ecd7f``): the route stage now routes in detail,
counts the nets over the antenna ratio and writes ``10_route.odb``; the
timing ECO stage puts diodes on those nets ahead of its timing repair, so
that one detailed routing pass serves both changes, and the finish stage
reads the ECO stage's database. Both stages run on 12 threads, alone on
the machine.

The route stage ran again from the same global-route database. The counts
matched the 8-thread run pass for pass, in 1 h 21 min of routing after
9 min 51 s of pin access (94 minutes for the stage)::

    52,188  28,254  27,544  5,849  888  276  241  180  166  110  70  4  4  0
    route: 0 router violations in build/flow/reports/route_drc.rpt, 71 antenna violations left to the ECO stage
    route: slow        0.286      0.000      0.404      0.000
    route: fast        4.021      0.000      0.087      0.000

These figures use global-route parasitics. The first pass took 19 min 46 s
on 12 threads against 18 min 17 s on 8, with two simulations beside it;
the later passes were a quarter to a third shorter.

A scratch run of the ECO stage on the global-route database (global-route
parasitics, no detailed routing; not committed) stopped twice before the
stage was run for real: with ``EST-0104`` when diodes were added after the
parasitics were estimated, and with ``GRT-0116`` when the incremental global
route of 4,462 nets ended with congestion. The diodes now go in before the
parasitics, and the incremental route counts its congested edges into the
stage report and leaves them to the detailed router (commit ``d63e17e``).

The first real run of the ECO stage then stopped in the detailed router's
first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(210.91, 817.19) end=(211.37, 817.53), layer met2 on net clock_tree_30

on nets that the change had not touched. The extraction in the same session
had rewritten the router's patches (the finish stage already writes its
database ahead of extraction for the same reason). The stage now extracts a
written copy in a session of its own (``flow/scripts/extract.tcl``) and
writes ``10_eco.odb`` ahead of its final extraction.

Its second run read, on extracted parasitics with the 71 nets' diodes in::

    eco: 71 antenna violations on the detailed routes
    eco_before: slow        0.531      0.000     -0.102     -0.102
    eco_before: fast        4.430      0.000     -0.111     -3.378
    eco_before: first grant through oldest[0]   1.164 ns to u_scheduler/bank_addr1[18]$_DFFE_PN0P_/D (1.5 ns needed)
    eco_before: first grant through oldest[1]   1.037 ns to u_scheduler/cross_distance[26]$_DFF_PN0_/D (1.5 ns needed)
    eco_before: first grant through oldest[2]   1.168 ns to u_scheduler/bank_addr1[33]$_DFFE_PN0P_/D (1.5 ns needed)
    eco_before: first grant through oldest[3]   1.175 ns to u_scheduler/bank_addr1[18]$_DFFE_PN0P_/D (1.5 ns needed)

Extraction gave setup 0.245 ns more than the global-route estimate, and
hold 0.19 ns less: the worst hold paths are scan shift paths between
neighbouring flops (``u_packer/g_entry[12].word[32]`` to
``g_entry[7].word[20]``, -0.076 ns) and input ports (``s_axis_tuser[2]`` to
``u_writer/port_frame``, -0.111 ns). ``repair_antennas`` at a 50% margin
found 886 violations on its own estimate and inserted 4,158 diodes (at 30%
in the route stage's round it had found 150 and inserted 392). Setup repair
with the reserve ended at -0.274 ns on ``u_scheduler/bank_addr1[62]``, that
is 1.226 ns of reserve, after resizing 15 cells, swapping pins on 8 and
cloning 6; ``makeBufferedNet`` failed on three scheduler drivers, and the
new nets had only wire-load estimates (``EST-0027``), since the stage reads
extracted parasitics and estimates none. Hold repair inserted 204 buffers.
In all 4,383 cells were added, resized or moved and 1,353 nets were routed
again, with no congested edge after the incremental global route.

The detailed router then routed the changed nets in 14 passes and 46
minutes after 8 min 31 s of pin access, from 12,551 markers to none; the
stage took 68 minutes::

    12,551  3,775  3,485  614  291  203  125  108  79  56  19  6  1  1  0
    eco: 0 router violations, 16 antenna violations
    eco: slow       -0.605    -28.287     -0.037     -0.091
    eco: fast        4.425      0.000     -0.103     -3.108
    eco: first grant through oldest[0]   0.533 ns to u_scheduler/bank_addr1[18]$_DFFE_PN0P_/D (1.5 ns needed)
    eco: first grant through oldest[1]   1.382 ns to u_scheduler/bank_addr1[18]$_DFFE_PN0P_/D (1.5 ns needed)
    eco: first grant through oldest[2]   1.043 ns to u_scheduler/bank_addr1[33]$_DFFE_PN0P_/D (1.5 ns needed)
    eco: first grant through oldest[3]   0.696 ns to u_scheduler/bank_addr1[18]$_DFFE_PN0P_/D (1.5 ns needed)

The ECO made setup worse, from +0.531 to -0.605 ns. The worst path runs
from ``u_scheduler/step[11]`` to ``u_scheduler/ahead[315]``; on it the
``nor4_1`` ``u_scheduler/_11345_`` drives 71 fF with a 4.72 ns slew and
takes 3.88 ns::

     2    0.071    4.722    3.883    7.739 ^ u_scheduler/_11345_/Y (sky130_fd_sc_hd__nor4_1)

Its net ``u_scheduler/_03753_`` carries no diode. It now drives
``clone3395``, a ``nand2_4`` that the setup repair cloned and placed at
(1737.4, 720.8) µm, 140 µm east and 80 µm south of the driver at
(1599.4, 799.7) µm. The repair saw that net only through wire-load
estimates (``EST-0027``): the stage reads extracted parasitics and estimates
none for the nets that it changes, so the repair judged the clone's wire
free. Hold stays at -0.103 ns at the fast corner, now between coefficient
registers of ``u_lane[6].u_mac`` (``g_coef[7].stored_q[11]`` to
``g_coef[4].stored_q[11]``). 16 nets stay over the antenna ratio after 4,158
more diodes; some nets carry up to 78 diodes (``net573``), from the global
stage's repair and this one together.

Next for this stage: estimate parasitics for the nets that the repair
changes (or keep the repair to sizing, without cloning and buffering, on
extracted parasitics), repair hold on those figures, and give the antenna
round a margin between 30% and 50% or a diode limit per net. The routed
database of this run is the one signed off below.

Finish stage and the first full sign-off run
============================================

The finish stage filled the gaps, checked and wrote the final views and
the GDS in 11 minutes. Its router check found what the router had not
reported::

    finish: 378 routing violations in build/flow/reports/finish_drc.rpt, 16 antenna violations

313 of them are met3 spacing on the clock trunk and hub nets (those with the
double-width, double-spacing rule), 56 minimum area, 9 on li1.

``signoff run signoff/chip_eq.toml -j 8`` then ran on that GDS, both modes,
every corner. Its lines (failing items shortened)::

    PASS  lock, design, size, bench, coverage, mutants, equiv, rtl, gatesim
    PASS  grid, macros, placement, corners, sdc, constrained, exceptions, power, ir
    FAIL  structure    4 of 6 items passed   3 constant outputs, 18 unread inputs not listed under [[allow]]
    FAIL  crossings    3 of 4 items passed   reset/rst_n: s_axil_aresetn to u_regs.s_axil_bvalid, s_axil_bresp[1], s_axil_rvalid
    FAIL  antenna      0 of 1 items passed   16 nets, e.g. net91 on met3 (10009.67, at most 7651.16)
    FAIL  parasitics   0 of 3 items passed   26 of 101254 loaded nets partial: clock_trunk_0, clock_trunk_1, clock_hub_pair_*
    FAIL  electrical   7 of 19 items passed  worst slew u_scheduler/_11345_/Y 4.722 ns at ss; clone3397/Y 184.6 fF
    FAIL  slack        38 of 45 items passed setup/func/ss -0.604 ns; hold/func/ff -0.107 ns, hold/func/tt -0.116 ns
    FAIL  clocks       14 of 16 items passed slew at tt 213.73 ps (at most 150), 1075 of 11268 clock pins
    FAIL  routing      4 of 7 items passed   26 signal nets open (clock_trunk_1_buffer/Y does not reach ...)
    FAIL  lvs          9 of 10 items passed  26 opens: clock_trunk_0 in 2 pieces, ...
    FAIL  drc          3 of 5 items passed   32 m3.6 and 24 m4.4a (minimum area) on the clock hub nets
    N/A   levels, faults, frozen, rebuilt
    PASS  goals
    ERROR record       runs/signoff.csv has no row for chip_eq
    figures: bench_chip_cycles=20 synth_cells=95766 die_area_um2=5.1547e+06 core_area_um2=5.0484e+06 cell_area_um2=8.1307e+05 wire_length_um=3.5593e+06 power_mw=136.66 period_ns=13.021 setup_slack_ns=-0.60439 hold_slack_ns=-0.11569 timed_endpoints=51769 exceptions=6 excepted_endpoints=4842 max_delays_ns=63.021
    SIGNOFF FAIL chip_eq (not signed off): 19 passed; failed: structure, crossings, routing, antenna, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` had no row yet. It
was then written, on the same GDS, by ``signoff run signoff/chip_eq.toml
--record --only bench,size,placement,routing,power,slack,exceptions``
(13 figures, SIGNOFF PARTIAL with routing and slack open under their
pending rows). The full run took 72 minutes, 4,330 seconds of it in the
kit's DRC deck. Apart
from the minimum-area shapes on the rerouted clock nets the deck found
nothing in the 5.15 mm² GDS (density is not checked by the command).

The 26 open nets are the clock trunk and hub nets: each driver pin on li1
no longer reaches its wire. The ECO stage changed none of their cells and
put no diode on them, and the route stage's database, extracted in the
same way, has no partially annotated net (``report_parasitic_annotation``
in a scratch session: 0 partial drivers on ``10_route.odb``, 26 on
``10_eco.odb``). Their wires did change in the ECO stage: ``clock_trunk_1``
went from 1,105 wire elements and 2,733 µm to 1,356 and 3,323 µm, and
``clock_hub_pair_1`` from 1,273 to 1,610 µm. So the detailed router, which
ripped up and routed again around the new diodes and buffers, rerouted parts
of these nets, which carry the trunk's double-width rule, and left their
driver pins unconnected without a marker. A scratch session (not
committed) took the final ECO database, destroyed the wires of all 34
clock trunk and hub nets and routed them again on their own: 0 markers
after five passes (481, 16, 17, 1, 0) in 10 min 40 s after pin access, and
no partially annotated net once extracted. The clock check on that scratch
database read 3.611 ns of insertion and 0.602 ns of skew at ss (1.372 and
0.255 ns at ff), just over the 0.6 ns limit, against 3.384 and 0.388 ns on
the route stage's database: routed alone, the trunk to ``u_writer`` came out
longer. Holding those wires fixed during
the ECO's routing, or routing them again in the stage itself, is the fix to
make next; neither is in the flow yet. The project's clock check reads the same::

    clock: slow        3.384      2.995      0.388     (10_route.odb, PASS)
    clock: slow        2.967      1.958      1.009     (11_final.odb, FAIL)

Structure failed on AXI4-Lite inputs and response bits that the interface
specification leaves unused; they are now listed under ``[[allow]]`` with
the specification's reasons, and ``--only structure`` passes. The crossings
failure is real: the response registers take s_axil_aresetn as their
asynchronous reset and are released by it directly, while the crossing
entry and the constraints treat both resets as released through
``reset_sync``, and the constraints take hold from the port off.

The project's own checks on the final netlist and database passed: scan
shift through all chains (9 passed), the four-state simulation (50 passed),
the grant trace of the synthesized and final netlists on all four workloads
(6 passed each), the floorplan check (one listed miss). The clock check
failed on the final database as above.

Revision B's layout script ran on this database and stopped in detailed
routing with ``DRT-0206`` (checkConnectivity) on ``clock_hub_pair_8``, one
of the open trunk nets.

The ECO stage in rounds, tried on this run's route database
===========================================================

The ECO stage was written again (commits ``6199a63`` and ``8897435``) and
its first form in rounds was run on this run's ``10_route.odb`` (not by
make, since the RTL had changed by then; 12 threads, beside flow-5's route
stage). Its lines::

    eco: 71 antenna violations on the detailed routes
    [INFO GRT-0015] Inserted 203 diodes.                      (10% margin; 4,158 at 50% before)
    eco_before: slow        0.364      0.000      0.041      0.000
    eco_before: fast        4.433      0.000     -0.056     -2.919
    [INFO RSZ-0034] Found 286 slew violations.                (repair_design)
    [INFO RSZ-0038] Inserted 42 buffers in 180 nets.
    [INFO RSZ-0051] Resized 19 instances: 19 up, ...           (setup, sizing only)
    [INFO RSZ-0032] Inserted 265 hold buffers.
    eco: round 1, 796 cells added, resized or moved, 0 removed, 1564 nets to route again
    eco: round 1, 0 router violations
    eco: round 1, 13 antenna violations, 0 open nets
    eco: round 2, 41 cells added, resized or moved, 0 removed, 50 nets to route again
    eco: round 2, 1 antenna violations, 0 open nets
    eco: round 3, 11 cells added, resized or moved, 0 removed, 35 nets to route again
    eco: round 3, 1 antenna violations, 0 open nets
    eco: slow       -0.044     -0.044      0.402      0.000
    eco: fast        4.421      0.000      0.039      0.000
    eco: first grant through oldest[3]   0.381 ns to u_scheduler/bank_addr1[38]$_DFFE_PN0P_/D (1.5 ns needed)

With the 34 clock trunk and hub nets routed again in each round, no net
was left open (read from the partly annotated drivers of each round's
extraction; on the earlier ECO database the same reading finds the 26
open trunk nets). The net left over the antenna ratio is the chip select
of bank 5 (``u_bank_5/net475`` to ``u_sram/csb0``, met4 side area 28,011
against 13,589 with its diodes), which two rounds at 10% did not mend.
Setup missed by 0.044 ns on one path through ``u_accumulator/_04426_``,
whose ``a22oi_1`` drives 0.111 pF with a 3.6 ns slew at the slow corner;
that net had taken a diode and been routed again, and in this form the
stage repaired slew only before the first routing. Read on the result,
151 slew and 26 capacitance misses were left at the flow's limits (which
hold SRAM inputs to 0.5 ns). The finish stage's router check found 23
violations, against 378 before.

The stage now repairs slew, capacitance, setup and hold in every round on
that round's extraction, takes 30% as the antenna margin after the first
round, and stops after two rounds or when nothing is left. The global
router also wrote two later congestion reports of this session to files
named `` antenna violations, `` and ``sky130_fd_sc_hd__tapvpwrvgnd_1`` in
the project's root: it keeps the report name that it is given without a
copy, and the name had been freed with the procedure's variable. Those
names are now held in global variables.

The finish stage and the checks that the change was aimed at were then run
on that database (``signoff run signoff/chip_eq.toml -j 6 --only
slack,clocks,electrical,antenna,routing,parasitics,lvs,drc,crossings``,
65 minutes, the DRC deck 3,814 s)::

    FAIL  routing      6 of 7 items passed   nothing fails under the pending row chip_eq:routing: remove the row
    FAIL  parasitics   3 of 4 items passed   nothing fails under the pending row chip_eq:parasitics: remove the row
    FAIL  lvs          10 of 11 items passed nothing fails under the pending row chip_eq:lvs: remove the row
    FAIL  drc          3 of 4 items passed   nothing fails under the pending row chip_eq:drc: remove the row
    OPEN  antenna      0 of 1 items passed   u_bank_5/net475 on met4 at u_bank_5/u_sram/csb0 (ratio 28010.93, at most 13589.00)
    OPEN  slack        44 of 45 items passed setup/func/ss -0.047 ns, 1 endpoint; hold met everywhere (+0.036 ns)
    OPEN  electrical   7 of 19 items passed  185 slew and 26 capacitance pins at ss, e.g. u_bank_0/u_sram/csb0 4.375 ns
    OPEN  clocks       14 of 16 items passed slew at tt 214.8 ps (at most 150), 1075 of 11268 pins (flow-4's tree)
    OPEN  crossings    3 of 4 items passed   s_axil_aresetn to u_regs.s_axil_bvalid (flow-4's RTL)

Routing, parasitics, LVS and the kit's DRC deck found nothing: each failed
only because its pending row was still there, and those rows have been
removed. The clock check on the final database passed: 3.469 ns of
insertion and 0.468 ns of skew at ss, 1.309 and 0.193 ns at ff. Crossings
and clocks read flow-4's RTL and tree, which flow-5 changes.
