====
Runs
====

Each row is one run of the flow on the full design. Slack is at ss 1.60 V
100 C (setup) and ff 1.95 V -40 C (hold) with 5% derate and the
specification's uncertainty. Records of the runs that decided something
are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synthesis-1
     - 5d409ee
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 584,106
   * - place-1, first repair
     - 8c01ee2, flow not yet committed
     - detailed placement
     - -1.36
     - -196.5
     - not timed
     - 
     - 
     - 775,863
   * - place-1
     - 1b5dba7
     - detailed placement
     - -0.01
     - -0.01
     - not timed
     - 
     - 
     - 775,852
   * - route-1
     - 1b5dba7
     - GDS (detailed route resumed by a scratch script)
     - -0.062
     - -0.062
     - 0.070
     - 0
     - 0 from the router, 6 from the checker
     - 
   * - place-2
     - 487dfa8, flow of 567d7f3
     - detailed placement
     - -0.003
     - -0.003
     - not timed
     -
     -
     - 775,137
   * - cts-2
     - 487dfa8, flow of 2c5771b
     - clock tree (on place-2)
     - +0.808
     - 0
     - +0.072
     -
     -
     -
   * - route-2
     - 487dfa8, flow of 567d7f3
     - detailed route, stopped in its second pass
     - +0.018 at global route
     - 0
     - +0.024 at global route
     - 0
     - 50,072 after the first pass
     -
   * - flow-3
     - 2bc0997
     - detailed route, stalled at 1,790 markers after ten passes and stopped
     - -0.263 after global route and repair, on test-bypass paths (+0.748 after the tree)
     - -1.012 after global route and repair
     - +0.059 after global route and repair
     - 0
     - 1,790 when stopped
     - 818,206 at placement
   * - flow-4
     - 2bc0997, flow and constraints of db464d0
     - detailed route, 0 markers after 14 passes (started again after a mistaken stop); first antenna round 71 to 8 nets, second round stopped by the session's end
     - +0.286 after global route and repair (+0.661 after the tree)
     - 0
     - +0.087 after global route and repair
     - 0
     - 0 before antenna repair
     - 
   * - flow-4, routed again
     - 2bc0997, flow of d94d94f
     - GDS; detailed route from flow-4's global-route database (0 markers after 14 passes), timing and antenna ECO (0 markers, 16 nets over the antenna ratio), fill and GDS
     - -0.605 extracted after the ECO (+0.531 extracted before it)
     - -28.287 extracted after the ECO
     - -0.103 extracted after the ECO
     - 0
     - 0 router markers; 378 in the finish stage's check (313 met3 spacing on clock nets, 56 minimum area, 9 li1); the kit's deck in the sign-off run: 32 m3.6 and 24 m4.4a, nothing else
     - 2,392,777 with the SRAMs, before decap (47%)
   * - flow-4, ECO in rounds
     - 2bc0997, ECO stage of 6199a63 (first form, three rounds, slew repaired before the first round only)
     - GDS from flow-4's route database; sign-off --only on routing, parasitics, lvs, drc (all clean), antenna (1 net), slack, clocks, electrical
     - -0.047 in the sign-off run (-0.044 in the stage)
     - -0.047
     - +0.036 in the sign-off run
     - 0
     - 0 router markers; 23 in the finish stage's check; the kit's deck: none
     - 
   * - flow-5
     - 4956631 from a fresh clone, by make to the ECO's first round at 8897435; second ECO round (script of 2656a32) and finish by hand
     - GDS; detailed route 2 markers after 52 passes, ECO round 1 (200 diodes, 2 markers, 13 antenna nets), round 2 (225 diodes, 0 markers, 8 antenna nets, 0 open nets); sign-off --only: crossings, slack, clocks, routing, lvs, drc, parasitics, structure, equiv, rtl pass
     - +0.022 in the sign-off run (+0.018 in the finish stage, -0.927 after round 1)
     - 0
     - +0.079 in the sign-off run
     - 0
     - 0 router markers; 51 in the finish stage's check (45 on the clock trunk and hub nets)
     - 
   * - flow-6
     - 4e7b9eb, make -j 3 signoff in the clean clone of flow-5 (stages to routing are flow-5's)
     - GDS and the full sign-off run: SIGNOFF FAIL, 26 passed, slack and record failed, antenna (7 nets) and electrical (213 slew pins at ss) open; drc and lvs pass
     - -0.039 in the sign-off run (-0.043 in the finish stage)
     - -0.039
     - +0.079 in the sign-off run
     - 0
     - 0 router markers; 55 in the finish stage's check; the kit's deck: none
     - 833,363 (sign-off's cell area)
   * - flow-7
     - ECO rounds 3 and 4 of bd94616 and round 5 of ee990c2 by hand on flow-6's second round, finish stage
     - GDS; round 5 left 0 nets over the antenna ratio, 0 slew and capacitance pins, 0 router markers, 0 open nets
     - +0.410 in the finish stage; first grant 1.458
     - 0
     - +0.081 in the finish stage
     - 0
     - 0 router markers; 45 in the finish stage's check (clock trunk and hub nets)
     - not recorded (the full run was cut off, its folder lost)
   * - flow-8
     - 6eab3b8 from an empty build folder by make -j 3 signoff (pulled to e0c179c before its sign-off runs); base run again by hand with --record at c547392
     - GDS and the full sign-off run: SIGNOFF FAIL, 28 passed, clocks failed (8 register clock pins at 161.98 ps at tt); ECO converged in four rounds; hand-off views written
     - +0.151 in the sign-off run (+0.055 in the finish stage); first grant 1.648
     - 0
     - +0.062 in the sign-off run
     - 0
     - 0 router markers; 33 in the finish stage's check (clock trunk and hub nets); the kit's deck: none
     - 833,212 (sign-off's cell area)
   * - flow-9
     - dd219d6 (placement), ed090b7 (tree, global route), 758d5f4 (route), then make -j 3 signoff at 449fd49 from the ECO stage, in one build folder that started empty
     - detailed route; the ECO stopped in its third round (DRT-0206 on two hub nets). Placement repeats cell for cell; the tree is built for 0.2 ns at ss; routed clock tree 3.671 ns insertion, 0.684 ns skew at ss
     - +0.120 on the global-route estimate after routing; first grant 0.759 before the ECO
     - 
     - +0.029 at ff, global-route estimate
     - 0
     - 0 router markers; 4 nets over the antenna ratio
     - 
   * - flow-10
     - 02a733d (to the tree), b6cd839 (balance, global route, route), 27e40d8 (ECO), then make -j 3 signoff at 659b309, in one build folder that started empty
     - GDS and both sign-off runs. Base: SIGNOFF FAIL, 27 passed, clocks open (150.95 ps on 4 pins at tt), record failed (figures moved, renewed); clock tree 4.603 ns insertion, 1.440 ns skew at ss; revision B's new nets left unrouted
     - +0.403 (sign-off, func)
     - 0.000
     - +0.080 at ff (sign-off)
     - 0
     - 0 router markers; 38 in the finish stage's check; the kit's deck: none
     - 871,236 (sign-off's cell area)
   * - flow-11
     - make -j 3 signoff from an empty build folder at 005a7ac, brought forward to 1d2cdef before the ECO
     - GDS and the base's sign-off: SIGNOFF FAIL, 28 passed, clocks failed; a leaf-split ECO tried and undone (runs/flow-11.rst)
     - +0.429 (finish stage)
     - 0.000
     - +0.080 at ff (finish stage)
     - 0
     - 40 in the finish stage's check
     - 
   * - flow-12
     - make -j 3 signoff from an empty build folder, started at 1d59508, restarted at 61ebc32 and brought forward to dcd47fd before clock_fix (b77a929 for revision B's layout)
     - GDS; base SIGNOFF PASS (29 passed); clock tree 3.708 ns insertion, 0.545 ns skew at ss; clock pins 140.66 ps at tt; revision B placed and routed, then stopped in its antenna pass (DRT-0352), no sign-off
     - +0.401 (sign-off, func)
     - 0.000
     - +0.002 at ff (sign-off)
     - 0
     - 0 router markers in clock_fix; 33 in the finish stage's check; the kit's deck: none
     - 871,191 (sign-off's cell area)
   * - flow-13
     - make -j 3 signoff from an empty build folder, started at 75d10ca, brought forward to 202bbc2 before revision B's layout; stopped during that layout by a kill by name and resumed with make -j 3 eco_signoff own_checks eco_handoff at d72f738
     - GDS of both revisions; base SIGNOFF PASS (29 passed), final DEF equal to flow-12's, views read back at +0.405 and +0.002 ns; revision B SIGNOFF FAIL (27 passed; setup -2.727 ns at ss, 29 slew pins, record), 100 cells added, 0 moved, views read back at -2.690 ns; own checks 12 of 15 (compare_wires on both, floorplan reserve on revision B's final database)
     - +0.401 (sign-off, func)
     - 0.000
     - +0.002 at ff (sign-off)
     - 0
     - 0 router markers in clock_fix; 33 in the finish stage's check; the kit's deck: none
     - 871,191 (sign-off's cell area)
   * - flow-14
     - in flow-13's clone on its base database: make eco_layout at 202457d (session 0 and antenna session 1; its sizing session 1 stopped with DPL-0036), then the sizing sessions resumed by a shell loop at b5fcbb5; sign-off, hand-off and own checks by hand and with make -o
     - revision B: SIGNOFF PASS (29 passed), 109 cells added, 0 moved, 36 sized in place; views read back at +0.212 and +0.002 ns; grant-trace comparison 12 of 12; own checks: clock, scan and four-state pass, compare_wires (73 of 138) and the floorplan reserve item (64%) miss
     - +0.204 (sign-off, func)
     - 0.000
     - +0.002 at ff (sign-off)
     - 0
     - 0 router markers in the sessions; the kit's deck: none
     - 872,397 (sign-off's cell area)
   * - flow-15
     - make -j 3 signoff in a fresh clone, from 1d8bf58, brought forward to a4e1c5f (scan stitch) and 6c19396 (lite clock tree), started again from synthesis at 1d1df99 (scan chain 0), resumed after a machine stop in the ECO stage, brought forward to 7d2d2ed (slew_fix) and db68f21 (hub corridor)
     - base: SIGNOFF PASS (29 passed) with --record, after make's run failed only record, and SIGNOFF PASS (30 passed) in make's sign-off at 4af3595; revision B: layout by make eco_layout at 67d0544 (sign-off on it: -0.279 ns, frozen and electrical failed), closing stage in four passes by hand, SIGNOFF PASS (30 passed, record) with 316ec2d's scripts and again at 2d1a904, 219 cells added, 0 moved, setup +0.062 ns, hold +0.076 ns; own checks of both pass but compare_wires (73 of 139)
     - +0.245 (sign-off, func)
     - 0.000
     - +0.077 at ff (sign-off)
     - 0
     - 0 router violations; the kit's deck: none
     - 879,790 (sign-off's cell area)
   * - flow-16
     - make finish from an empty build folder on a new machine, from 028d39d, continued at 62ab719 (clock-path relays) in the same folder; sign-off at d468cb0
     - base, final: clock_relay put 8 relays; every clock pin under 0.5 ns on the final database (0.3958 ns at ss, 0.2505 ns at tt); clock check 3.674 ns and 0.466 ns at ss; SIGNOFF PASS chip_eq (29 passed, record written); own checks pass but compare_wires (82 of 147)
     - +0.208 (sign-off, func)
     - 0
     - +0.080 at ff (sign-off)
     - 0
     - 0 in sign-off's drc; 192 shapes on hub nets in drt::check_drc
     - 878,822 (sign-off's cell area)
