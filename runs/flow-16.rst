=========================================================
flow-16: the base laid out again with clock-path relays
=========================================================

This run is ``make finish`` from an empty build folder on a new machine,
started at ``028d39d`` (flow-15's flow) and continued in the same folder at
``62ab719``, which adds the clock-path slew measurement, the clock_relay
stage between the route and the ECO, and the clock-path relays and check of
slew_fix. Every layout stage runs at 8 threads and every detailed route at
12, as in flow-15.

Why
===

The constraints hold clock paths to 0.5 ns of slew
(``set_max_transition -clock_path 0.5 [all_clocks]``). flow-15's final
layout was read with that limit applied, at ``028d39d``, and six clock pins
were over it at ss 1.60 V 100 C and three at tt 1.80 V 25 C, in both modes;
the worst were ``clock_tap_1_buffer/A`` (0.7882 ns at ss, 0.5357 ns at tt)
and ``clock_tap_1_1_buffer/A`` (0.7828 ns and 0.5309 ns). Neither the flow
nor sign-off reported them.

OpenSTA's report_check_types applies a clock-path limit only to ideal
clocks. A session on this run's tree stage database, with the clocks
propagated and ``set_max_transition -clock_path 0.3 [all_clocks]`` added,
reported no violator, and ``report_check_types -max_slew -verbose -net
clock_hub_5`` gave::

   Pin clock_tap_5_buffer/A ^ (corner slow)
   max slew    1.50
   slew        0.46

so every stage's slew repair, and the slew_fix stage's measurement, held
clock pins to the design-wide 1.5 ns.

Check
=====

``flow/scripts/clock_path_slew.tcl`` walks each clock from its port through
buffers and inverters (by their Liberty function) and clock gates (CLK to
GCLK), and reads the slew at every pin on the way, on an extraction of the
routes: at ss with the maximum RC rules, or at tt with the nominal ones.
``tests/clock/check_clock_path.sh`` runs it at both corners and fails on a
pin over the limit or on a session without a verdict. On this run's route
stage database, whose stage inputs are those of flow-15 (see below), it
fails::

   clock_path: 32643 pins on 10577 clock nets at the slow corner (extracted), worst 1.2630 ns, 6 over the clock-path limit 0.500 ns
   clock_path: FAIL at the slow corner on build/flow/10_route.odb
   clock_path: 32643 pins on 10577 clock nets at the typical corner (extracted), worst 0.8101 ns, 4 over the clock-path limit 0.500 ns
   clock_path: FAIL at the typical corner on build/flow/10_route.odb

The worst pins there are the three taps of ``clock_hub_1`` (the hub net
that flow-15's clock_fix stage routed again in a corridor), then
``clock_tap_5_buffer/A`` at 0.5013 ns.

Relays
======

A probe on this run's tree stage database (placement parasitics, at ss), in
a scratch session that was not kept, put a clkbuf_16 halfway along each
hub net whose tap slewed over 0.4 ns: the tap inputs went from 0.42 to
0.46 ns down to 0.19 to 0.25 ns, and the taps' outputs arrived 0.19 to
0.22 ns later. Hold at ff on paths into those taps fell by up to 0.17 ns
(164 endpoints changed). Moving the hub buffer itself halfway instead
slowed its trunk inverter's other hub buffers by 0.12 to 0.30 ns. A relay
is therefore put in ahead of the ECO, whose first round balances the
leaves again on its extraction and whose rounds repair setup and hold: the
clock_relay stage relays each clock net with a load over 0.4 ns at ss
(80% of the limit). slew_fix, after the ECO and clock_fix, relays what is
then over 0.45 ns and fails on any clock pin over 0.5 ns at ss or tt.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to detailed placement
     - about 10 min
     - 11,184 scan flops on core_clk and 91 on lite_clk, as flow-15
   * - clock tree
     - 331 s
     - worst register clock pin 0.122 ns at tt (estimated), as flow-15
   * - balance
     - 1,380 s
     - leaves 3.178 to 3.582 ns after two rounds, 3,089 and 612 pads
       added, 24 taken off, as flow-15
   * - global route
     - 2,864 s
     - first grant 0.526, 0.961, 0.678 and 0.390 ns, as flow-15
   * - route
     - 6,139 s
     - 84 nets over the antenna ratio (one hub net, ``clock_hub_15``), 0
       router violations; first grant 0.532, 0.948, 0.678 and 0.396 ns;
       insertion 4.535 ns and skew 1.442 ns at ss (tests/clock)
   * - clock_relay
     - 1,527 s
     - 8 relays; worst clock pin 0.4124 ns at ss and 0.2649 ns at tt; 0
       router violations, 11 antenna violations left to the ECO (10
       before); setup -0.082 ns at ss and hold -0.060 ns at ff on its
       extraction with test_mode free; insertion 3.947 ns and skew
       0.851 ns at ss (tests/clock)

The stages up to the route gave flow-15's figures, which are repeated
above where flow-15's record gives them. They took 1.2 to 1.7 times as long
as on flow-15's machine.

clock_relay
-----------

On the route stage's extraction 27 clock pins were over 0.4 ns at ss, on
eight hub nets. Each got a relay, which drives its loads over the limit, the
diodes beside them included::

   clock_relay: clock_hub_1, a relay at 968.4 770.6 um driving 3 of its loads on clock_hub_1_relay4034, which lie 1034.2 um from its driver
   clock_relay: clock_hub_5, a relay at 789.6 844.5 um driving 2 of its loads on clock_hub_5_relay4035, which lie 1339.0 um from its driver
   clock_relay: clock_hub_2, a relay at 984.5 800.9 um driving 1 of its loads on clock_hub_2_relay4036, which lie 961.7 um from its driver
   clock_relay: clock_hub_18, a relay at 806.3 892.2 um driving 2 of its loads on clock_hub_18_relay4037, which lie 1157.2 um from its driver
   clock_relay: clock_hub_6, a relay at 885.5 851.4 um driving 2 of its loads on clock_hub_6_relay4038, which lie 1151.7 um from its driver
   clock_relay: clock_hub_17, a relay at 743.3 890.7 um driving 2 of its loads on clock_hub_17_relay4039, which lie 1266.0 um from its driver
   clock_relay: clock_hub_3, a relay at 834.1 819.8 um driving 5 of its loads on clock_hub_3_relay4040, which lie 1248.7 um from its driver
   clock_relay: clock_hub_21, a relay at 886.3 954.1 um driving 2 of its loads on clock_hub_21_relay4041, which lie 948.1 um from its driver

The incremental global route gave five of the hub nets guides reaching 327
to 869 um beyond their pins, and each got a corridor of guides. On the
stage's own extraction every clock pin is under the limit::

   clock_relay: 32659 clock pins at the slow corner on build/flow/10_relay.odb, worst 0.4124 ns, 0 over the clock-path limit 0.500 ns
   clock_relay: 32659 clock pins at the typical corner on build/flow/10_relay.odb, worst 0.2649 ns, 0 over the clock-path limit 0.500 ns

tests/clock on the stage's database reads 3.947 ns of insertion and
0.851 ns of skew at ss, against 3.8 and 0.6 ns; the route stage's database
read 4.535 and 1.442 ns, and flow-15's ECO brought that to 3.558 and
0.349 ns. The latest sinks now lie behind the relays of taps 6 and 5,
behind two and one clkbuf_2 pads, which the ECO's balance can take off.

The slew_fix stage's relays were tried on the route stage's database with
``SLEW_FIX_TRIAL=select`` and its data-path measurement left out (the route
stage's database has 2,014 data pins over their limits, which the ECO
repairs): 15 clock pins over 0.45 ns, five relays placed, and the trial
stopped before routing as asked.

ECO
===

The ECO stage started on the clock_relay stage's database. Its first
round's balance, on its extraction, took the leaves from 3.096 to 3.945 ns
to 3.209 to 3.564 ns (target 3.308 ns; 15 and 111 pads added, 1,623 taken
off, none on a held net), so the relayed leaves lost their pads. Each
round's figures, on its own extraction at its end (setup in the functional
mode, hold with the scan inputs free, 0.000 meaning met):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added, resized or moved
     - Removed
     - Nets routed again
     - Left
   * - 1
     - 668
     - 1,513
     - 2,808 (overflow 60 after the incremental route)
     - 17 antenna, 174 slew, 15 capacitance; setup -0.877 ns, hold met
   * - 2
     - 250
     - 0
     - 456 (overflow 15)
     - 1 antenna, 136 slew, 11 capacitance; setup and hold met
   * - 3
     - 64
     - 452
     - 262 (overflow 0)
     - 8 antenna, 2 slew, 0 capacitance; setup and hold met
   * - 4
     - 21
     - 0
     - 173
     - 0 antenna, 2 slew, 0 capacitance; setup and hold met
   * - 5
     - 3
     - 0
     - 158
     - 0 antenna, 2 slew, 0 capacitance; setup and hold met

flow-15's first three rounds left -0.170 ns of setup and -0.171 ns of
hold, then 58 slew and 8 capacitance misses, then 6 antenna and 3 slew
misses. The first round's worst setup path
here is flow-15's sign-off worst path, ``u_accumulator/g_slot[1].carrier[0]``
to ``g_slot[1].stored_q[11]``, through a clkinv_2 that slews 1.62 ns; no
relayed tap clocks it.

On the second round's database (``build/flow/eco/after_2.odb``) the own
checks read, with the commands that ``make own_checks`` runs on a final
database::

   clock_path: 29674 pins on 9088 clock nets at the slow corner (extracted), worst 0.3967 ns, 0 over the clock-path limit 0.500 ns
   clock_path: 29674 pins on 9088 clock nets at the typical corner (extracted), worst 0.2479 ns, 0 over the clock-path limit 0.500 ns
   clock_path: PASS, every clock pin within the clock-path limit at the slow and typical corners on build/flow/eco/after_2.odb
   clock: slow        3.675      3.207      0.468
   clock: fast        1.412      1.215      0.197
   clock: PASS, insertion delay and skew within 3.800 ns and 0.600 ns at both corners

On the third round's database the same checks pass: clock pins 0.3958 ns
at ss and 0.2475 ns at tt at worst (``clock_tap_23_buffer/A``), 3.670 ns of
insertion and 0.466 ns of skew at ss, 1.410 and 0.198 ns at ff.

The stage took 7,905 s for its five rounds (flow-15: 4,961 s). On the
fifth round's extraction with test_mode free it reads setup -0.080 ns at
ss, on paths from ``rst_n`` and from ``u_core_reset_sync/stage_second``
through the reset synchronizers' test bypass to the sample writer's gap
registers (no functional path: sign-off holds test_mode at 0), and hold
+0.082 ns at ff.

clock_fix, slew_fix and finish
==============================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - clock_fix
     - 1,374 s
     - worst register clock pin 0.122 ns at tt, 0 drivers over 0.140 ns; 5
       detoured pad nets routed again inside their pins' cells, no hub net
       given a corridor; 0 router and 0 antenna violations
   * - slew_fix
     - 1,678 s
     - 2 buffers for the SRAM address pins ``u_bank_4/u_sram/addr0[2]`` and
       ``u_bank_7/u_sram/addr0[2]``, as on flow-15; no clock pin over the
       relay limit of 0.45 ns, so no relay; after its route no slew or
       capacitance miss left and every clock pin under the clock-path limit
       (0.3958 ns at ss, 0.2505 ns at tt); 0 router and 0 antenna violations
   * - finish
     - 406 s
     - setup -0.060 ns at ss with test_mode free (the reset bypass paths
       above), hold +0.082 ns at ff, first grant 1.628, 2.036, 1.812 and
       1.570 ns, 0 antenna violations; ``drt::check_drc`` lists 192 shapes
       on hub nets (188 metal spacing, 4 NS metal; flow-15: 117), which
       sign-off's drc with the kit's deck does not find (below)

The layout picture of the finish stage is runs/layout_final.png.

Own checks on the final database
================================

Run with the commands of ``make own_checks`` on ``build/flow/11_final.odb``::

   clock_path: 29674 pins on 9088 clock nets at the slow corner (extracted), worst 0.3958 ns, 0 over the clock-path limit 0.500 ns
   clock_path: 29674 pins on 9088 clock nets at the typical corner (extracted), worst 0.2505 ns, 0 over the clock-path limit 0.500 ns
   clock_path: PASS, every clock pin within the clock-path limit at the slow and typical corners on build/flow/11_final.odb
   clock: slow        3.674      3.208      0.466
   clock: fast        1.412      1.214      0.197
   clock: PASS, insertion delay and skew within 3.800 ns and 0.600 ns at both corners

The check reads the functional mode's constraints. A scratch copy of
``flow/scripts/clock_path_slew.tcl`` that reads
``constraints/chip_eq_shift.sdc`` instead (scan_en and test_mode at 1), run
on the same database at both corners and not kept, gave the same figures::

   clock_path: 29674 pins on 9088 clock nets at the slow corner (extracted), worst 0.3958 ns, 0 over the clock-path limit 0.500 ns
   clock_path: 29674 pins on 9088 clock nets at the typical corner (extracted), worst 0.2505 ns, 0 over the clock-path limit 0.500 ns

The worst clock pins are ``clock_tap_23_buffer/A`` (0.3958 ns at ss) and
``clock_tap_7_buffer/A`` (0.3947 ns); the relayed taps of ``clock_hub_1``,
which flow-15 left at 0.7882 ns, are no longer among the worst.

The floorplan check at placement (12 s) and on the final database (56% cell
density within 100 um of the scheduler, against 60%), the four-state simulation (80 s), the scan
shift simulation (616 s) and the grant trace of the final (821 s) and of
the synthesized netlist (643 s) pass. The clock wire comparison fails, as
on every run since flow-4 (clock_wires_held in signoff/pending)::

   wires: 147 held nets compared (10973 wire items), 82 changed

The eight relays and their nets are among the 147 held nets and the 82
changed ones.

Sign-off
========

``signoff run signoff/chip_eq.toml -j 8 --record --out
build/signoff/chip_eq`` at ``d468cb0`` (whose flow and constraints are
``62ab719``'s), beside revision B's eco_proof and eco_layout::

   SIGNOFF PASS chip_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc took 3,494 s and lvs 1,892 s. The run wrote its figures to
runs/signoff.csv: setup +0.208 ns at ss (func), on flow-15's worst path,
``u_accumulator/g_slot[1].carrier[0]`` to ``g_slot[1].stored_q[11]``
(flow-15: +0.245 ns); hold +0.080 ns at ff, on a scan path between two
coefficient registers (flow-15: +0.077 ns); 161.9 mW on the workload at
tt (162.7); IR drop 0.039% (0.707 mV); port skew 0.312 ns of core_clk at
ss (at most 0.5; flow-15: 0.183 ns); clock pin slew 122.44 ps at tt; cell
area 878,822 um2. The electrical check's slew items read 0 pins over in
both modes at every corner, their worst pins the SRAM address inputs
(1.469 ns at ss against the design-wide 1.5 ns); as above, they do not
apply the clock-path limit, which the own check does.

Hand-off views
==============

``make handoff`` at ``ca94cfd`` wrote the base's views to build/handoff
(each Liberty corner in a session of its own). The grant-trace comparison
passes 12 of 12 (RTL, synthesized and final netlists on the sustained,
burst, drop and pair_retire workloads), and the views read back in
OpenSTA::

   readback: slow corner, worst setup slack 0.455 ns in the functional mode
   readback: fast corner, worst hold slack 0.052 ns in the functional mode

against sign-off's +0.208 ns and +0.080 ns.

Not run
=======

Revision B has not yet been laid out on this base: its synthesis, edit and
proof ran (the edit 72 cells added and 2 removed, both proofs 24,485 of
24,485 compare points equal), and its layout (``make eco_layout``) was
running when this was written: session 0 (95 cells added, 0 router and 5
antenna violations), an antenna session, and a first sizing session
(setup -7.523 ns at ss on the extraction of session 0's routes, -0.201 ns
after its repair on estimates, 27 cells added and 155 resized, 0 router and
2 antenna violations); its second sizing session stopped with a
segmentation fault and ran again with the incremental global route, as
make's rule provides, then read setup -0.923 ns at ss on the extraction of
the routes it started from, added 31 cells, resized 75 and routed with 0
router and 3 antenna violations, and a third antenna session was running
at landing. A copy of the routes that the first sizing session
wrote, taken while the layout went on, passes the clock-path check::

   clock_path: 29674 pins on 9088 clock nets at the slow corner (extracted), worst 0.3958 ns, 0 over the clock-path limit 0.500 ns
   clock_path: 29674 pins on 9088 clock nets at the typical corner (extracted), worst 0.2475 ns, 0 over the clock-path limit 0.500 ns

The later sizing sessions and the closing stage route nets again and can
move these figures. Its closing stage, sign-off and own checks on this base have not
run, so revision B's signed-off layout is still the one on flow-15's base.
