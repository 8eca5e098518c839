========================================
flow-3: the frozen RTL, synthesis to GDS
========================================

This run took the RTL of commit ``2bc0997`` (the registered window start,
16 pending chips, the frame reference at window chip 8, the mute after a
drop and the reset gate of the register block) through every stage with one
``make finish`` on 8 threads. The flow scripts are those of the same commit.

Synthesis and placement
=======================

Synthesis gave 95,774 cells and 2,144,853 µm² with the macros (619,154 µm²
of cells), against 89,729 cells for the RTL of route-1. The scheduler grew
from 6,834 to 12,117 cells with its 16-entry arrival table and the
registered window. The floorplan sized the die for 45% from this area,
2621.64 x 1966.23 µm, which is the outline fixed at RTL freeze, and the
first placement reads 44.69% utilization.

Repair with the 1.5 ns reserve on the scheduler's registers ran for 30
minutes and stopped at -0.408 ns with the reserve (``RSZ-0062``), which is
+1.09 ns without it. After detailed placement the whole design has +0.95 ns
of setup slack at ss with placement parasitics. The placed timing by group
(``flow/place_timing.tcl``) against place-2:

.. list-table:: Setup slack at ss on first-grant paths, placement parasitics
   :header-rows: 1

   * - Group
     - place-2 (ns)
     - flow-3 (ns)
   * - Bank 3 address
     - 0.120
     - 1.629
   * - Bank 4 address
     - 0.647
     - 1.612
   * - Bank 5 address
     - 1.033
     - 3.107
   * - Bank 6 address
     - 1.104
     - 1.954
   * - Bank 7 address
     - -0.003
     - 1.330
   * - low_chip (new)
     -
     - 1.100
   * - high_chip (new)
     -
     - 0.951
   * - cross_distance
     - 2.441
     - 1.182

The table groups paths by their end register, so it also counts paths
that do not pass the first grant. The worst of high_chip, low_chip and
cross_distance come from the register block's write path (cfg_delay_next)
and, with test_mode free as in the flow, from rst_n through the reset
synchronizer's test bypass; with test_mode held at 0 they keep 2.60, 2.75
and 2.61 ns. The paths that do pass the first grant all cross the kept
``u_scheduler/oldest`` nets, and timed through those nets they keep::

    fg: oldest[0] worst slack 1.386 ns to u_scheduler/bank_addr1[61]$_DFFE_PN0P_/D
    fg: oldest[1] worst slack 1.442 ns to u_scheduler/bank_addr1[61]$_DFFE_PN0P_/D
    fg: oldest[2] worst slack 1.355 ns to u_scheduler/bank_addr1[61]$_DFFE_PN0P_/D
    fg: oldest[3] worst slack 1.330 ns to u_scheduler/bank_addr1[61]$_DFFE_PN0P_/D

The registered window start moved the first-grant paths from -0.003 to
1.33 ns, 0.17 ns short of the 1.5 ns reserve, at the bank 7 address
register. The floorplan check found the scheduler's middle
cell 31 µm west of the thinned area that global placement records for it.

The placed design is in ``runs/layout_place.png`` (``flow/layout_image.tcl``):
the logic fills the central channel, densest in the west half around the
lanes, with the accumulators, transform and packer toward the east.

Clock tree
==========

The tree stage took 18 minutes. Before its timing repair it left +0.872 ns
of setup and -0.293 ns of hold; after it, +0.748 ns at ss and +0.073 ns at
ff. ``tests/clock/check_clock_tree.sh`` on the stage's database
(placement parasitics) read 3.680 ns of insertion and 0.498 ns of skew at
ss, and 1.452 and 0.187 ns at ff, within 3.8 and 0.6 ns.

Routing
=======

Global routing ended with no overflow after extra iterations, at -0.114 ns
of setup (TNS -0.191 ns) at ss and +0.060 ns of hold at ff with
global-route parasitics::

    global_route: slow       -0.114     -0.191      0.301      0.000
    global_route: fast        4.185      0.000      0.060      0.000
    global_route: global route overflow 0, router violations not routed

Both failing paths start at rst_n and pass the reset synchronizer's test
bypass, which the flow times because it leaves test_mode free. In the
functional mode test_mode is held at 0 and these paths do not exist.

``repair_design`` on the global routes then took about 25 minutes and
repaired 1,165 nets. The following ``repair_timing``, which still held the
scheduler's 1.5 ns reserve, stayed in its first iteration for over 20
minutes without a line of progress::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -1.365 | -328.7 | -86.4 | 149 | u_scheduler/high_chip\[8\]$_DFF_PN1_/D

The run was stopped, and ``route.tcl`` now leaves the reserve to placement
and the tree stage and repairs only real slack after global routing. The
route stage was restarted from the same tree database at 11:34. It passed
global routing again with the same figures, and ``repair_design`` again
took about 25 minutes. ``repair_timing`` without the reserve then ended at
once with +0.136 ns of setup and +0.101 ns of hold. After the second global
route, five rounds of antenna repair (2,286 diodes in the first, 26 in the
last) and decap, the figures were::

    global_route_repaired: slow       -0.263     -1.012      0.437      0.000
    global_route_repaired: fast        4.069      0.000      0.059      0.000
    global_route_repaired: global route overflow 0, router violations not routed

Again the failing paths start at rst_n and pass the test bypass. Detailed
routing started at about 12:37 and was stopped by the end of that session
in its first pass.

Detailed routing, resumed
=========================

The next session split ``route.tcl`` into a global stage, whose database
``10_global_route.odb`` this run had already written, and a detailed stage
(commit ``2172174``), and ran the detailed stage from that database on 8
threads. Its passes left these markers, with the time of each pass:

.. list-table:: Detailed routing of flow-3
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 55,741
     - 17
   * - 1
     - 30,956
     - 20
   * - 2
     - 29,244
     - 17
   * - 3
     - 8,351
     - 27
   * - 4
     - 2,886
     - 17
   * - 5 to 9
     - 2,256, 2,068, 1,814, 1,792, 1,790
     - 12 to 20 each

From the fifth pass on the router used less than two of its eight threads
(20 to 25 minutes of processor time a pass), and the markers, almost all
met1 shorts and spacing, stopped falling::

    Viol/Layer        mcon   met1   met2   met3   met4
    Metal Spacing        0    359    162     25      2
    Short                0   1169    303     38      8

The run was stopped in its eleventh pass, after 3 h 40 min, once flow-4
(the same RTL under a 1.5 ns slew limit, ``runs/flow-4.rst``) had come down
to 241 markers in its sixth pass. A count of cell area in 20 µm bins on the
global-route database found 548 bins above 80% in flow-3 and 329 in
flow-4; repair under the 0.5 ns limit had added 6,771 buffers at placement.
No router report was written before the stop (it writes one every ten
passes), so where the last markers stood is not known. flow-3 has no
routed database, GDS or sign-off run.
