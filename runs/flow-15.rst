=========================================================
flow-15: both revisions laid out again on the mended RTL
=========================================================

This run is ``make -j 3 signoff`` in a fresh clone under the build cache,
with 8 threads for every layout stage. It started at ``1d8bf58``, the
commit of the four RTL mends (resets that take effect at clock edges, a
register port that answers every handshake, a write strobe that changes only
at core edges, and markers and gaps that no longer act across a second drop
or one lap late). It stopped twice in its first hour, and each time the
clone was brought forward by ``git pull`` and make was started again in the
same build folder, which redid only the stages whose inputs had changed.

Scan stitch
===========

The scan stitch stage stopped at once::

   Error: scan_stitch.tcl, 58 scan_stitch: no second stage beside u_core_reset_sync/stage_first$_DFF_PN0_

reset_sync's second stage no longer has an asynchronous clear, so Yosys
names it ``stage_second$_DFF_P_`` beside ``stage_first$_DFF_PN0_``, and
the stage's name map no longer found the pair. ``a4e1c5f`` pairs the
stages by their common prefix. The stage then kept every synchronizer's
two stages together in one chain (chain 7, the lite chain, begins at
``u_regs/u_lite_reset_sync/stage_first``).

Lite clock tree
===============

The clock tree stage's own check then stopped the run::

   clock_slew: 11291 register clock pins at the typical corner (estimated), worst 0.153 ns, 9 over 0.150 ns
   clock_slew:   0.153 ns u_regs/s_axil_rdata[7]$_DFFE_PP_/CLK

The lite tree is left to the tree builder, and with the write path's one new
flop (91 sinks) the builder filled its leaves so that
``u_regs/s_axil_rdata[7]``, at y = 65 um, went to the leaf
``clknet_3_5_0_s_axil_aclk`` whose buffer stands at y = 468 um among the
write address registers. Two runs of the stage with the builder's sink
clustering at 10 sinks and 30 um, and at 8 sinks and 20 um, gave the same
leaf and the same 0.153 ns. ``flow/scripts/lite_leaves.tcl`` now moves a
register that stands over 150 um from its leaf buffer to the nearest leaf of
the same level. In this run it moved five::

   lite leaves: u_regs/s_axil_rdata\[7\]$_DFFE_PP_ from clknet_3_5_0_s_axil_aclk (404 um) to clknet_3_3_0_s_axil_aclk (69 um)
   lite leaves: 5 registers moved to a nearer leaf
   clock_slew: 11291 register clock pins at the typical corner (estimated), worst 0.105 ns, 0 over 0.150 ns

Scan chain 0
============

The project's scan shift simulation, run by hand on the balance stage's
database while the global route went on, lost chain 0::

   FAIL chain 0 shifts the pattern out after no cycles, 1600 flops traced (1612 unknown samples)
   chains: 8 passed, 1 failed

The stage's chain report put ``u_regs/u_apply_reset_sync/stage_first`` on
chain 0 and ``u_regs/write_reset_n`` on chain 7. write_reset_n, the new
flop that delays the handshake reset for the write path, drove that first
stage's asynchronous clear, so in shift the data passing through it cleared
the synchronizer. In test mode every other synchronizer takes the reset pins
directly. ``1d1df99`` gives the write gate the handshake reset in test mode,
which then follows the pins; the bench (16 of 16) and ``make resets`` pass
on it. The run was stopped in its global route, by process group, and make
was started again at ``1d1df99`` in the same build folder, which redid every
stage from synthesis. On the new scan stitch database the shift simulation
passes on all eight chains (40 passed, 0 failed) and the four-state
simulation passes (50 passed, 0 failed).

The stopped run's figures, kept for comparison: the clock tree stage gave
setup +0.421 ns at ss and hold +0.085 ns at ff on placement parasitics, and
the balance stage took 2,744 s (flow-13: 924 s), since its first global
route needed over a hundred of the router's extra iterations, with the
non-default rule of the clock hub nets dropped, before its overflow reached
0; it added 3,210 pads in its first round (flow-13: 1,218).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to detailed placement
     - about 6 min
     - 11,184 scan flops on core_clk and 91 on lite_clk
   * - clock tree
     - 305 s
     - six lite registers moved to nearer leaves, worst register clock pin
       0.122 ns at tt (estimated); setup +0.075 ns at ss, hold -0.231 ns
       at ff on placement parasitics, on one endpoint
       (``u_regs/toggle_seen``, which the repair left over its margin);
       first grant 1.954, 2.059, 1.945 and 1.625 ns
   * - balance
     - 1,170 s
     - overflow 0; leaves 3.178 to 3.582 ns on the global routes after two
       rounds, 3,089 and 612 pads added, 24 taken off
   * - global route
     - 2,313 s
     - overflow 0; setup -0.349 ns (TNS -11.6 ns) and hold -0.463 ns at
       ss, -0.312 ns at ff, on the stage's own timing with test_mode free;
       first grant 0.526, 0.961, 0.678 and 0.390 ns (flow-10: setup
       +0.061 ns, hold +0.044 ns, first grant 0.718 ns)
   * - route
     - 3,534 s
     - 0 router violations; 84 nets over the antenna ratio (one hub net),
       then 10 left to the ECO stage; setup -0.357 ns at ss, hold
       -0.463 ns at ss and -0.312 ns at ff on the global-route estimate,
       with test_mode free; first grant 0.396 ns at worst (flow-10: 0
       markers, 10 antenna nets left, setup +0.076 ns, hold -0.054 ns)

Global route
============

The global route stage's worst setup paths are not functional. The stage
times with scan_en and test_mode free, and with test_mode at 1 every
reset synchronizer passes its input straight through. The paths run from
rst_n (under its one-period bound) or from ``u_core_reset_sync/stage_second``
through the bypass of the core, handshake and write-gate synchronizers to
the write strobe, and from there through cfg_delay_next and the sample
writer's new check of stored markers and gaps::

   Startpoint: u_core_reset_sync/stage_second$_DFF_P_
   Endpoint: u_writer/g_carrier[2].gap_chip_end[6]$_DFFE_PP_
                                        -0.349   slack (VIOLATED)

Such a path exists only in shift, where the reset pins are held and the
clock period is 50 ns, and sign-off times it in mode shift. The ECO rounds
repair setup with test_mode at 0, as sign-off's functional mode holds it,
so they do not chase these paths. The hold misses at ff are shift paths
between coefficient registers and a removal check on the writer's drop
counters, which are left to the ECO rounds' hold repair (flow-10 went
from -0.054 ns after its route to +0.080 ns after its ECO). The first-grant
reserve, 0.390 ns at worst, is a functional figure and is lower than
flow-10's 0.718 ns at this stage; the ECO rounds size for it, and whether
they reach 1.5 ns here is not known yet.
The route stage was started on this database.

The run was still going when this record was written, in the base
revision's ECO stage, which started at 00:37 after the route. No later
stage, no sign-off and no own check of either revision has a result here
yet.

