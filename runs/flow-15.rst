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

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to detailed placement
     - about 12 min
     - 11,184 scan flops on core_clk and 91 on lite_clk
   * - clock tree
     - 280 s
     - setup +0.421 ns at ss, hold +0.085 ns at ff on placement parasitics
       (flow-13: +1.007 and +0.079 ns); first grant 1.907, 2.196, 1.961
       and 1.700 ns

The run was still going when this record was written, in the global route
of the base revision's balance stage, which was running the global router's
extra iterations to remove overflow. No later stage, no sign-off and no own
check of either revision has a result here yet.

