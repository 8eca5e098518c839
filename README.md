# chip_eq

chip_eq is a four-carrier HSPA+ chip equalizer and despreader for a drive-test receiver. Each carrier arrives at two samples per chip and passes a 32-tap fractionally spaced equalizer, a descrambler with its own Gold-code generator and a 16-point fast Hadamard transform that yields the 15 SF16 data codes. Eight sky130 SRAM banks hold 512 chips of every carrier, and a single-cycle bank scheduler grants two reads per cycle to a shared array of eight complex MAC lanes. The block runs at 76.8 MHz in sky130hd and is implemented flat as one level.

![Routed chip_eq](runs/layout_final.png)

The picture is the routed base design of run flow-16 (runs/flow-16.rst), on the mended RTL: banks 0 to 3 in the south row, banks 4 to 7 in the north row, and the logic in the central channel between them. Revision B's final layout on flow-15's base (runs/flow-15.rst), after its closing stage, drawn the same way, is runs/layout_revision_b.png.

## Status

**The base has SIGNOFF PASS on flow-16's layout and revision B on flow-15's, both at the mended RTL (`1d1df99` and later), and neither is signed off by this project's rule: each fails one own check, the clock wire comparison (clock_wires_held), and no single `make signoff` has built and passed both. flow-16's base layout has every clock pin within the constraints' 0.5 ns clock-path slew limit at ss and tt; revision B has not yet been laid out on that base, and its signed-off layout, on flow-15's base, is expected to miss that limit as flow-15's base did ([Known issues](#known-issues)).**

- **Base:** the layout of run flow-16, whose stage inputs are those of `62ab719` (`make finish` from an empty build folder, runs/flow-16.rst), has SIGNOFF PASS for chip_eq, 29 checks passed, from `signoff run signoff/chip_eq.toml -j 8 --record` at `d468cb0`, which wrote its figures to runs/signoff.csv: setup +0.208 ns at ss, hold +0.080 ns at ff. Its own checks pass except the clock wire comparison (clock_wires_held), so it is not signed off by this project's rule; the clock-path check among them reads 0.3958 ns at ss and 0.2505 ns at tt at worst. flow-15's base layout, which had SIGNOFF PASS with 30 checks (runs/flow-15.rst), is replaced by it.
- **Revision B:** its layout on flow-15's base, not on flow-16's (`make eco_layout` at `67d0544`) and the four passes of its closing stage (`eco/revision_b/close.tcl`, the first three with `2338053`'s script, the fourth with `316ec2d`'s, run by hand, runs/flow-15.rst) have SIGNOFF PASS for chip_eq-revision_b, 30 checks passed, from its sign-off at `2d1a904` (`signoff run signoff/chip_eq_b.toml -j 6 --record`, out `build/signoff/chip_eq_b`, record included), as from the one before it with `316ec2d`'s scripts. Its own checks pass except the clock wire comparison (clock_wires_held), so it is not signed off by this project's rule either.
- **Clock-path slew:** the flow measures every clock pin against the constraints' clock-path limit and relays the clock nets near it (`62ab719`: the clock_relay stage between the route and the ECO, and slew_fix, which fails on a clock pin over the limit). On flow-16 the clock_relay stage put eight relays on hub nets; on the final database `tests/clock/check_clock_path.sh` passes at 0.3958 ns at ss and 0.2505 ns at tt at worst, and the clock tree check at 3.674 ns of insertion and 0.466 ns of skew at ss. Revision B's layout on flow-16's base was running when this was written; the routes of its first sizing session pass the clock-path check (0.3958 ns at ss, 0.2475 ns at tt), but its later sessions, its closing stage and its sign-off have not run. Its signed-off layout keeps flow-15's base tree and has not been measured against the limit.
- **Open:** the clock wire comparison of both revisions (clock_wires_held), and a `make signoff` that passes whole (full_signoff_run), each in `signoff/pending` and in [Closed and open](#closed-and-open); revision B on flow-16's base, and the clock-path slew misses expected in its signed-off layout, in [Known issues](#known-issues).

The table gives the base's figures from flow-16 (stage inputs of `62ab719`, sign-off at `d468cb0`) and revision B's from flow-15, whose base it is laid out on; the clock-path row also gives flow-15's base. Every figure that involves the SRAM rests on its typical-only Liberty, so it is an estimate. The design is flat, so the sign-off command's timing is already flat timing.

| Target | Specification | Base | Revision B | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (record written) | SIGNOFF PASS, 30 checks passed (record included) | flow-16, flow-15 |
| Core clock at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.0208 ns | WNS +0.208 ns in sign-off's slack check (func), `u_accumulator/g_slot[1].carrier[0]` to `u_accumulator/g_slot[1].stored_q[11]` | WNS +0.062 ns (func), `u_scheduler/pend[4]` to `u_scheduler/cross_distance[11]` (the layout before its closing stage: -0.279 ns) | flow-16, flow-15 |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | no negative slack | WNS +0.080 ns (func and shift), a scan path between two coefficient registers | WNS +0.076 ns | flow-16, flow-15 |
| AXI4-Lite clock, related to the core clock | 26.0416 ns | timed with the core clock, slack check passed | timed with the core clock, slack check passed | flow-16, flow-15 |
| Scan shift on both clock ports | 50 ns | timed in shift mode, slack check passed (setup +20.108 ns at ss) | timed in shift mode, slack check passed | flow-16, flow-15 |
| Throughput, bench_chip_cycles | at most 20 cycles per chip | 20.00 | 20.00 | sign-off bench, run workload |
| Latency, uncontended at DELAY 0 | at most 15 cycles | 14 cycles for every chip | 14 cycles (eco/revision_b/run.sh) | tests/latency |
| Core clock insertion delay | at most 3.8 ns | 3.674 ns at ss on the final database (tests/clock) | 3.557 ns at ss (tests/clock on the closing stage's final database) | flow-16, flow-15 |
| Core clock skew | at most 0.6 ns | 0.466 ns at ss (tests/clock); sign-off's port skew 0.312 ns | 0.379 ns at ss (tests/clock); sign-off's port skew 0.182 ns | flow-16, flow-15 |
| Clock-path slew, every clock pin (the constraints' `set_max_transition -clock_path`) | at most 0.5 ns | 0.3958 ns at ss and 0.2505 ns at tt at worst, 0 of 29,674 pins over (tests/clock/check_clock_path.sh on the final database); flow-15's base: 6 pins over at ss, worst 0.7882 ns, and 3 at tt, worst 0.5357 ns ([Known issues](#known-issues)) | not measured; keeps flow-15's base tree ([Known issues](#known-issues)) | flow-16, flow-15 |
| Clock pin slew (sign-off's clocks check) | at most 150 ps at tt | 122.44 ps at worst (clocks check, 16 of 16) | 122.44 ps at worst (clocks check, 16 of 16) | flow-16, flow-15 |
| First-grant reserve | 1.5 ns on every first-grant path | 1.570 ns at worst (1.628, 2.036 and 1.812 ns through the other three), extracted, finish stage | spent by the change, as planned: every path, those through the new first grant among them, meets setup (+0.062 ns worst) | flow-16, flow-15 |
| Cells added or moved by revision B | at most 300 | - | 219 added and 0 moved in sign-off's frozen check (261 base cells sized in place), the edit's 2 gates removed | flow-15 |
| Outline | 4:3 at 45% starting utilization, fixed at RTL freeze | 2621.68 x 1966.26 µm, set as fixed in the floorplan; 44.69% at the first placement | frozen, checked by sign-off | flow-9, flow-10 |
| Pin sides | samples west, symbols east, clock and control south-west | as specified, held by tests/floorplan | frozen, checked by sign-off | flow-9 |
| Signal and power layers | signals met1 to met4, power met4 and met5 | set in the flow and held by tests/floorplan | as the base | flow-5 |
| Static IR drop | at most 3% per rail, 5 mW per macro | 0.039% (0.707 mV) worst rail in sign-off's ir check | 0.039% (0.707 mV), ir check passed | flow-16, flow-15 |
| Power, sustained workload, tt | reported | 161.9 mW in sign-off's power check | 162.9 mW in sign-off's power check | flow-16, flow-15 |
| Cells | about 38,000 planned, at most 114,000 synthesized | 96,583 synthesized | 95,054 synthesized | flow-16, flow-15 |

RTL freeze is declared at commit `2bc0997`. From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit; such changes are `4956631` (the crossings check of the full sign-off run), which moved the 45% outline by 0.04 µm, so the outline is fixed again at that RTL, `1d8bf58` (four mends of defects in markers, gaps and resets, each with a test that fails before it) and `1d1df99` (the scan path through the write gate's synchronizer, found by the scan shift simulation). The outline, the pins and the other frozen targets stay as they are. Revision B, the functional ECO, is a patch in `eco/revision_b/` applied to a copy, and a script on the routed base layout.

What is closed and what is open is listed in [Closed and open](#closed-and-open).

## Known issues

These four are misses of flow-15's final base layout, read at `028d39d` with the constraints' clock-path limit applied:

- `chip_eq:electrical:slew/func/ss_100C_1v60`: 6 pins over; worst `clock_tap_1_buffer/A` 0.7882 ns (at most 0.5), `clock_tap_1_1_buffer/A` 0.7828 ns (at most 0.5); all 6 are over the constraints' limit on clock paths.
- `chip_eq:electrical:slew/func/tt_025C_1v80`: 3 pins over; worst `clock_tap_1_buffer/A` 0.5357 ns (at most 0.5), `clock_tap_1_1_buffer/A` 0.5309 ns (at most 0.5); all 3 are over the constraints' limit on clock paths.
- `chip_eq:electrical:slew/shift/ss_100C_1v60`: as in func, 6 pins over, worst `clock_tap_1_buffer/A` 0.7882 ns.
- `chip_eq:electrical:slew/shift/tt_025C_1v80`: as in func, 3 pins over, worst `clock_tap_1_buffer/A` 0.5357 ns.

The sign-off run does not report them, since OpenSTA applies `set_max_transition -clock_path` only to ideal clocks. The base's layout is now flow-16's (`62ab719`, runs/flow-16.rst), which meets the limit: on its final database `tests/clock/check_clock_path.sh` reads 0 of 29,674 clock pins over, 0.3958 ns at ss and 0.2505 ns at tt at worst (the check runs with the functional mode's constraints; a scratch copy of it with the shift mode's constraints read the same 29,674 pins and the same worst figures), and its sign-off passes. On flow-16's route stage database, before the clock_relay stage, the same check fails with 6 pins over at ss (worst 1.263 ns, the three taps of `clock_hub_1`) and 4 at tt.

Revision B's signed-off layout is laid out on flow-15's base and keeps its clock tree and hub nets; its clock pins have not been measured against the limit, and the same misses are expected there until revision B is laid out again on flow-16's base. That layout was running when this was written; the routes of its first sizing session pass the clock-path check (0.3958 ns at ss, 0.2475 ns at tt, runs/flow-16.rst).

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SBY with Yices and Z3, KLayout, Magic and Netgen, Python 3 with docutils, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make test` | What CI runs: lint, documents, model self-test and cases, the ECO's report readers on known and bad reports, the sign-off bench with coverage and mutants, the scheduler proof, the grant-trace, latency and reset tests, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair, with the placed timing report, the clock estimate, the layout picture and a checksum of the placed cells |
| `make finish` | The clock trunk and trees, the first global route with the clock leaves balanced again on it, the repair on the global routes, detailed routing, the clock-path relays (clock_relay: each clock net with a pin over 0.4 ns at ss on the routes' extraction gets a clkbuf_16 halfway to those pins), the timing and antenna ECO on the routed database (up to five rounds, each in its own session: diodes, extraction, slew, capacitance, sizing for the first-grant reserve and setup, hold buffers, routing of the changed nets, extraction; the third and later buffer SRAM pins, size drivers on the extracted routes and place diodes by script), the clock pin repair on the routed database (clock_fix: a driver with a register clock pin over 0.140 ns at tt moves to its registers' centre, detoured clock nets of two or three pins are routed again inside their pins' box, and a trunk or hub net whose guides detour by over 300 um is routed again in an L-shaped corridor), the slew and capacitance repair on the routed database (slew_fix: each load with a miss gets a buffer of its own halfway from its driver, each clock net with a pin over 0.45 ns at ss a relay, and the stage fails on a clock pin over 0.5 ns at ss or tt), fill and the GDS (flow/backend.mk); each stage saves its database and reruns only when its inputs' content changes |
| `make check_clock_path` | Every clock pin of the final database against the constraints' 0.5 ns clock-path limit at ss and tt, on an extraction of the routes (`tests/clock/check_clock_path.sh`, one of the own checks of `make own_checks`) |
| `make handoff` | The hand-off views in `build/handoff`: GDS, abstract LEF, Liberty at ss and ff, netlist, SPEF at ss and ff, constraints that stand on their own, the pin order, the grant-trace comparison of the RTL, synthesized and final netlists on four workloads, and the worst slack of the views read back in OpenSTA |
| `make eco_handoff` | The same views of revision B in `build/handoff/revision_b` |
| `make eco_rtl` | Revision B's patch on a copy, with its proof, grant-trace and latency tests |
| `make eco_close` | Revision B's closing stage on its layout: base cells back at their base place, drivers sized or buffered on the extraction of the routes, in four passes, the fourth also buffering SRAM outputs near their load limit (eco/revision_b/README.rst) |
| `make eco_signoff` | Revision B's synthesis, its change on the routed base layout, its closing stage, and its sign-off run |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off runs of both revisions and the project's own checks; `make -j 3 signoff` runs those three side by side |

Build results go to `build/`, which may be a link to a cache folder. A stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The SystemVerilog RTL, one module per file |
| `tb/` | The self-checking top-level testbench that the sign-off command runs |
| `model/` | The reference model and the workload generator |
| `tests/` | Generated cases, grant-trace, latency, proof, floorplan, clock, four-state and scan checks, and the ECO's report readers |
| `constraints/` | The SDC of each mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `eco/` | Revision B, the functional ECO, as patches applied to a copy |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `doc/` | The specification, the interface, the design review and the integration notes for placing the block ([doc/integration.rst](doc/integration.rst)) |
| `runs/` | The run table, the run records and report excerpts |

## Closed and open

The base's figures are from run flow-16, whose stage inputs are those of `62ab719`, signed off at `d468cb0` (runs/flow-16.rst); flow-15's base figures, at `db68f21`, are in runs/flow-15.rst. The last release, 1.0 (commit `2bbb25c`, tag `v1.0`, run flow-13), is of the RTL before the mends. Revision B's figures are from run flow-15, on flow-15's base, its layout made by `make eco_layout` at `67d0544` and its closing stage's four passes run by hand (the first three with `2338053`'s script, the fourth with `316ec2d`'s); revision B's last figures on the RTL before the mends are from run flow-14 at `b5fcbb5`. CI (`.ci/run`, which runs `make test`) passed at `b1e5966` (after the release commit `2bbb25c`, which differs from it only in the README line that names it) and at `8e3e480`, each in a fresh clone with an empty HOME and a bare PATH, installing docutils from apt (12 min 13 s). CI passed again at `4ca714e` (flow-14's code and the new reader checks, before its records, which change documents and records only) in the same way (11 min 25 s). On the mended RTL, CI passed at `4d25e7a` in the same way (16 min 48 s) and, after the scan fix, at `1d1df99` (14 min 9 s); the commits after it change documents and records, and the layout stages from the ECO on (`7d2d2ed`, `97ae41a`, `db68f21`), which `make test` does not run; CI passed again at `4db2c5b`, which has them, in the same way (16 min 47 s), at `f7ccae8`, which adds revision B's closing stage and its SPEF reader's checks (16 min 6 s), at `d6adfca`, which has the closing stage's fourth pass and the bench test retire_order (14 min 36 s), at `89c98d3`, which adds retire_pairs (14 min 51 s), and at `62ab719`, which adds the clock-path slew measurement, the clock_relay stage and slew_fix's clock relays (20 min 46 s, beside a layout run); the commits after it change documents and records only.

Closed, each with the test that shows it:

- On the mended RTL, the base revision's layout of flow-16 (`make finish` from an empty build folder, stage inputs of `62ab719`) has SIGNOFF PASS for chip_eq, 29 checks passed (drc with the kit's deck, lvs, antenna, electrical, slack, clocks, crossings, ir, power, equiv and gatesim among them), from `signoff run signoff/chip_eq.toml -j 8 --record` at `d468cb0`, which wrote the base's rows of runs/signoff.csv (runs/flow-16.rst). Its own checks, run with the commands of `make own_checks`, pass for the clock-path slew (0.3958 ns at ss, 0.2505 ns at tt, every clock pin under 0.5 ns), the clock tree (3.674 ns insertion, 0.466 ns skew at ss), the scan shift simulation, the four-state simulation, the grant trace of the synthesized and of the final netlist, and the floorplan at placement and on the final database (56% cell density within 100 um of the scheduler, against 60%); the clock wire comparison fails (below), so it is not signed off by this project's rule.
- The base's hand-off views of flow-16 (`make handoff` at `ca94cfd`): the grant-trace comparison passes 12 of 12 (the RTL, synthesized and final netlists on four workloads), and the read-back in OpenSTA gives setup +0.455 ns and hold +0.052 ns in the functional mode, against sign-off's +0.208 and +0.080 ns (see the weaknesses on the read-back).
- On the mended RTL, the base revision's layout of flow-15, which flow-16's replaces, has SIGNOFF PASS for chip_eq, 30 checks passed (drc with the kit's deck, lvs, antenna, electrical, slack, clocks, crossings, ir, power, equiv, gatesim and record among them), from make's sign-off of the base in `make -j 3 signoff` at `4af3595`, whose record check holds the figures that runs/signoff.csv has (runs/flow-15.rst); its sign-off at `2d1a904`, with the bench test retire_order added for revision B, passed too (29 passed, record written unchanged). One of its own checks fails (the clock wire comparison, below), so it is not signed off by this project's rule.
- The base's own checks on flow-15's final database, run with the commands of `make own_checks`: the clock tree (3.558 ns insertion, 0.349 ns skew at ss), the scan shift simulation, the four-state simulation, the grant trace of the synthesized and of the final netlist, and the floorplan check at placement and on the final database (56% cell density within 100 um of the scheduler, against 60%).
- The base's hand-off views of flow-15 (`make handoff`, run by flow-15's make): the read-back in OpenSTA gave setup +0.581 ns and hold +0.055 ns in the functional mode, against sign-off's +0.245 and +0.077 ns.
- On the RTL before the mends, the base revision signed off in the release run: SIGNOFF PASS for chip_eq on flow-13's GDS (29 checks passed; drc with the kit's deck, lvs, antenna, electrical, slack, clocks, ir, power, equiv, gatesim and record among them), `make -j 3 signoff` from an empty build folder (runs/flow-13.rst). flow-12 had given the same verdict on the same layout.
- A run that repeats: flow-13's final DEF has the checksum of flow-12's (43ceeeba14cda9288ad0d5f2243931fa), from stage inputs of the same content at a fixed thread count; earlier, three placements of one netlist matched cell for cell (`make place_checksum`, runs/flow-9.rst, runs/flow-10.rst).
- Clock pin slew at tt: 140.66 ps at worst in sign-off (flow-12 and flow-13), after the clock_fix stage moved the one gate clone that stood 122 um from its registers (flow-10: 150.95 ps).
- The clock tree targets of the project's own check: 3.708 ns of insertion and 0.545 ns of skew at ss on the final database (flow-12 and flow-13), after the clock_fix stage routed again 13 pad nets whose guides reached up to 93 um beyond their pins (4.599 and 1.435 ns on the ECO's database).
- The 1.5 ns first-grant reserve of the base: 1.601 ns at worst in flow-13's finish stage (flow-10: 1.582 ns).
- The base's hand-off views (`make handoff`) of flow-13: GDS, abstract LEF, Liberty at ss and ff (each corner in a session of its own), netlist, SPEF at ss and ff, constraints that stand on their own, pin order, the grant-trace comparison, and a read-back in OpenSTA (setup +0.405 ns, hold +0.002 ns, against sign-off's +0.401 and +0.002 ns).
- The full design at eight lanes, at its planned size, in SystemVerilog (`rtl/`), lint-clean (`make lint`), frozen at commit `2bc0997` with one later change for a sign-off finding (`4956631`).
- The specification, the interface and the design review (`doc/`), with the six cases of a second review (DR-13 to DR-18) and their tests.
- The reference model, cycle-exact for the scheduler and bit-exact for the data path, with its self-test of the Gold code against TS 25.213 section 5.2.2 (`make model`).
- The sign-off bench, 12 runs (three of them run a second test after the first, with `+then`, since sign-off allows twelve, and a fourth does so in revision B's runs) and a grant-trace extra bench: bench 16 of 16, coverage, mutants and gatesim pass for both revisions at `89c98d3` (`signoff run ... --only lock,design,bench,coverage,mutants,gatesim`, mutants 96.7% in all and 95.0% in the control draw, survivors 21 and 91 only, proved harmless, below). It runs in CI.
- Revision B's mutant 26 (bit 2 of `u_scheduler.ahead[1][1]` stuck at 1 in the compare that sets `older_next` for carriers 0 and 2 when both retire in one cycle) survived revision B's twelve bench runs. Bench test retire_order (in revision B's run `test=contention,then=retire_order`) drives that case at the ports, so that the older first chip decides whether carrier 2's word at its pending limit is dropped; it passes on revision B's RTL and fails on a copy with the mutant applied by hand (a drop and two missing groups), and revision B's mutant check lists 26 as caught (96.7% in all, 95.0% in the control draw). The same compare of the other pairs, on entries 0 and 1, was then made into mutants by hand in scratch copies of both revisions' RTL: 12 of them survived every run (six pairs on entry 1 in the base, five on entry 1 and pair 0-1 on entry 0 in revision B). Bench test retire_pairs (after `registers` in both revisions' runs) plays for each a short arrival order, found by a random search on the scheduler against the mutant, after which the age order decides a drop; with it every one of those mutants fails a run and the real RTL of both passes every run.
- The scheduler proved equal to a direct form of its rule for all inputs at 16 pending chips (`make formal`).
- The grant trace of the RTL equal to the model's on the sustained, burst, drop and pair_retire workloads, and every equalized chip's cycle and value (`make trace`, `make latency`).
- Writes applied exactly once across lite and core resets of 0.6 to 130 ns at every phase (`tests/resets/run.sh`). Every register handshake answered when rst_n falls anywhere around it, with the parent clocked at the pins and the block 3.6 ns later (`tests/resets/handshake.sh`: 992 of 992 write and 992 of 992 read handshakes answered; on `a821d2d`'s RTL 30 of 248 reset instants in each pattern left one unanswered). Every write applied whole or not at all when either reset asserts around its apply edge, with the registers and clock gates spread over 0.545 ns of skew (`tests/resets/apply.sh`: 0 of 194 instants fail for CARRIER_CFG, SCRAMBLE_X and COEF writes under each reset; on `a821d2d`'s RTL the lite reset tore DELAY, GAIN_SHIFT, the scheduler's window registers, SCRAMBLE_X and a tap). All three run in `make resets`, on `6c19396`.
- A drop while a gap is held discards a marker written after that gap: bench test double_gap (in run `test=burst,then=double_gap`) checks every group and that no group is sent before the frame start of a marker written after the second drop; on `a821d2d`'s sample writer it fails (28 groups against 16).
- A DELAY change discards a stored marker or gap that no later chip reaches: bench test delay_lowered (in run `test=frames,then=delay_lowered`) runs both cases of lowering DELAY from 200 to 0 and checks every group; on `a821d2d`'s sample writer it fails (a mute and a frame start one lap on), and so does contention.
- The floorplan, placement and scan chains held to their targets, the outline to the one fixed at RTL freeze, which the floorplan sets directly (`tests/floorplan`).
- The constraints' early sign-off (`make early`) passes lock, sdc, exceptions, constrained and placement.
- The report readers fail when they cannot read (`make eco_readers`, in `make test`, with fourteen bad inputs, three of them for `eco/revision_b/filter_spef.py`), and `tests/eco/count_rerouted.py` fails on a missing, truncated or garbled DEF (runs/flow-13.rst).
- Revision B's netlist edit is made apart from layout and proved before it: `make eco_proof` proves the 73-cell edit equal to revision B's synthesized netlist and its patched RTL at every register and output, and fails on an edit with anchor_first's polarity swapped (runs/revision_b_edit.rst).
- On the RTL before the mends, revision B signed off: SIGNOFF PASS for chip_eq-revision_b in run flow-14 (runs/flow-14.rst), 29 checks passed, drc with the kit's deck, lvs, antenna, electrical, slack, frozen, clocks, equiv, gatesim (with the grant trace against revision B's model on four workloads) among them, its figures written to runs/signoff.csv by that run (`--record`); setup +0.204 ns at ss and hold +0.002 ns at ff, 109 cells added, 3 removed (the edit's), 36 base cells sized in place and 0 moved in its frozen check. Its layout sizes and buffers the edit's paths on an extraction of its own routes in sessions of their own, and routes the changed nets again in detail within their old guides (eco/revision_b/README.rst). Its views (`make eco_handoff`) read back at +0.212 ns of setup and +0.002 ns of hold, its grant-trace comparison passes 12 of 12, and its pin order equals the base's. Its own checks on the final database pass for the clock tree (3.707 ns insertion, 0.544 ns skew at ss), scan and the four-state simulation.
- The ECO rounds leave no net open: they route the clock trunk and hub nets again in every round.
- On the mended RTL, revision B's layout of flow-15 has SIGNOFF PASS for chip_eq-revision_b, 30 checks passed (drc with the kit's deck, lvs, antenna, electrical, slack, frozen, clocks, crossings, ir, power, equiv, gatesim and record among them), from its sign-off at `2d1a904`, whose record is in runs/signoff.csv (runs/flow-15.rst, section Revision B's sign-off after the fourth pass): setup +0.062 ns at ss, hold +0.076 ns at ff, 219 cells added, 2 removed (the edit's), 261 base cells sized in place and 0 moved. Its closing stage (four passes of `eco/revision_b/close.tcl` on the layout) took it from sign-off's -0.279 ns at ss with 7 pins over the slew or capacitance limit and 4 moved base cells (run chip_eq_b_x on the layout alone). Its own checks on the final database pass for the clock tree (3.557 ns insertion, 0.379 ns skew at ss), scan, the four-state simulation, the floorplan (57% cell density within 100 um of the scheduler) and the grant trace of the synthesized and final netlists; one fails (the clock wire comparison, below), so it is not signed off by this project's rule. Its views (`make eco_handoff`) read back at +0.035 ns of setup and +0.055 ns of hold, its grant-trace comparison passes 12 of 12, and its pin order equals the base's. Each of its four closing passes, run again with make's commands on the previous pass's database, gave a final DEF equal to the hand-run one (runs/flow-15.rst).
- The floorplan check's scheduler-reserve item on the final databases of flow-15: 56% (base) and 57% (revision B, after the closing stage) within 100 um of the scheduler, against 60% (floorplan_reserve, which read 63% and 64% on flow-13's base and flow-14's revision B, is closed).

Open, each listed in `signoff/pending`:

- The clock trunk and hub wires held through the ECO (clock_wires_held): the incremental detailed router rips up nets in its search and repair, the hub nets among them, whatever is done to their guides. Three ways of holding them were tried, FIXED wires and dont_touch, and special wires in a scratch session or in the database; the last two held the clock wires but left 7 to 135 router violations at terminals (runs/flow-10.rst). The ECO rounds, the clock_fix and slew_fix stages and revision B's layout route them again, so compare_wires fails (on flow-16's base: 82 of 147 held nets changed, the eight relays' nets among them; on flow-15's base and on its revision B after the closing stage: 73 of 139; on flow-13's base: 72 of 138; on flow-14's revision B: 73 of 138). The clock check passes on every one of those final databases.
- A whole `make signoff` (full_signoff_run): no single `make signoff` has passed for both revisions at the mended RTL. The base's SIGNOFF PASS comes from make's sign-off at `4af3595` in a build folder brought forward from `1d8bf58` to `db68f21`; revision B's layout was made by `make eco_layout` at `67d0544` in that folder and its four closing passes ran by hand (`ECO_CLOSE_PASS`, `ECO_LAYOUT`, `ECO_CLOSE_WORK`), the first under `make eco_close` at `9c6eb8f`, whose code for it is the same. `make eco_close` started again at `a90b5c4` repeated the first pass's repair and first route report for report until the kernel killed it for want of memory beside a sign-off run, and each of the four passes, run again with its commands on the hand-run previous pass's database (the first on the layout), gave a final DEF equal to the hand-run one; the four passes have not run in one `make eco_close`. From an empty build folder the base's stages take about 4.5 hours, revision B's layout about 3.5 and its closing stage about 3 more, which is more than one session of this machine. With clock_wires_held open, `signoff run --release` was not run.

Weaknesses found and not yet answered:

- Revision B's sizing sessions time only the slow and fast corners. On a preview layout of flow-14 (exp2, runs/flow-14.rst) an SRAM output, `u_bank_2/u_sram/dout1[26]`, read 27.59 fF at tt in sign-off against its 27.56 fF limit: its net kept its cells, but the detailed router, which rips up and routes again nets beside those it is given, lengthened its route. The sessions would not have seen it.
- In revision B's sizing sessions, repair_timing on routes that an earlier sizing session wrote stopped with a segmentation fault in the global router's callback (GlobalRouter::addDirtyNet, from swapMaster); make's layout rule then runs the session again with the incremental global route started, which flow-14 needed once. The cause inside OpenROAD was not found.
- A repair buffer of flow-14's first sizing session found no free site within the detailed placer's default reach or 100 um (DPL-0036), and was placed with a reach of 300 um.
- Revision B's sizing sessions count a base cell as moved only where its master is unchanged: on flow-15 four base cells that they had resized were also moved, which sign-off's frozen check found; the closing stage puts such cells back.
- The edit's nets in revision B's layout keep the detours of session 0's congested incremental global route (879 um of wire for 75 um between the cells of `eco_b_net_patch__023_`); routing them again within their pins' box did not converge (over 700 router violations), so the closing stage buffers and sizes their drivers instead.
- The closing stage times each change on a copy of the extraction in which a buffered net's driving pin is moved to the buffer, and the net from the driver to its buffer without wire; on flow-15 its passes read +0.006, +0.133, +0.089 and +0.063 ns there and -0.027, +0.089, +0.041 and +0.062 ns once routed and extracted. The router's slow guides-tiles passes took 75 minutes in the first pass, and two detailed routes side by side, or the first pass's route beside a sign-off run, ran the 47 GB machine out of memory.
- The closing stage's last route can raise an SRAM output's load, since the router also rips up and routes again the nets beside those it is given: on flow-15 the fourth pass's route took `u_bank_1/u_sram/dout1[31]` from 23.90 to 25.66 fF at ss, under the 27.56 fF limit but over the 90% from which the pass buffers. The stage reports such outputs at its end and does not stop on them; sign-off judges the limit.
- The first three closing passes leave SRAM outputs to report_check_types' violators, which left out `u_bank_1/u_sram/dout1[29]` at 27.74 fF (and, on flow-7, another SRAM output); only the fourth pass reads their loads directly, so that make repeats the passes that ran on flow-15.
- flow-13's make was stopped by a kill that matched OpenROAD sessions by the script name, not by process ID, and was resumed by hand.
- Sign-off holds the SRAM address and mask pins to the constraints' 1.5 ns slew limit, while the flow holds them to the view's 0.5 ns default. The view's timing tables end at 0.04 ns, so every SRAM figure at those pins is extrapolated either way.
- The ECO's first two rounds repair slew, capacitance and setup on wire-load estimates of the nets they change (EST-0027): flow-6's second round ended at -0.043 ns and 213 slew pins once extracted. The closing rounds size and buffer on the extracted routes, but their setup repair still sees changed nets through estimates.
- The closing rounds put a buffer at every SRAM input whose net carried more than 8 diodes or was over the ratio (46 in flow-7, 47 in flow-8); the limit of 8 is taken from flow-5's figures, not derived.
- `repair_antennas` stopped with SIGSEGV (in RepairAntennas::setDiodeLoc) on flow-7's third-round database and in revision B's first antenna session on flow-15's base; the base's closing rounds and revision B's antenna sessions place diodes by their own script, one per input over the ratio, and rely on the next session's check. The cause inside OpenROAD was not found.
- Mutants 21 and 91 (no reset on `u_scheduler.older_pair` and `u_fht.oldest_valid`) survive the bench and are proved by `tclsh tests/formal/run_no_reset.tcl` to change no output. The proof takes about 11 minutes and is not run in CI. The proved copy holds the register during reset, where the mutant keeps clocking it.
- The trace extra bench reads the bank pins through a probe bound to the SRAM module, not only at the ports.
- retire_order and retire_pairs depend on exact cycles, window banks and an idle core. They fail when no two carriers retire together, the limit is not reached or the reference drops a word, but they do not check that the targeted pair retired together with its `ahead` entry at 1, and revision B's order for pair 0-1 on entry 0 has no such stimulus check. Each order is judged by the drop register and the groups compared. The sibling mutants were run with Verilator outside sign-off (without its models and seed) and selected by a plusarg in the scratch copies; only mutant 26 was also checked as a hard-coded copy.
- The bench's reference holds a released gap for 8 more cycles, the time its chip takes to reach the descrambler; 7 also passes and 9 fails, so the stimulus does not pin the value. Its DELAY rule assumes the carrier is idle, and nothing checks a DELAY write while chips are pending. Its group counts in double_gap and delay_lowered wait 200 cycles after the frame start.
- tests/resets/apply.sh takes each register's skew from a hash of its name, not from the layout's tree, and models no setup or hold window, no metastability and no extra skew behind a clock gate; only 5 or 6 reset instants tore a coefficient on the old RTL, and another hash would move them. It reads internal net names of its Yosys netlist, so a rename stops its build. tests/resets/handshake.sh uses one insertion delay (3.6 ns), one launch time (5 ns), BREADY and RREADY held high, and sweeps rst_n only.
- A write accepted while the lite reset asserts can flip the write toggle as it settles: that single flop takes the decision and has a core period to settle before the strobe's loads sample it, which is not timed.
- In flow-15's clock tree stage the hold repair left one endpoint, `u_regs/toggle_seen` (-0.231 ns at ff on placement parasitics, from `u_regs/write_toggle` on the lite clock), over its margin (RSZ-0064); why it inserted only one buffer there was not found. The ECO rounds' hold repair has not yet run on it. The ECO rounds' hold repair then met it: the base's sign-off hold slack is +0.077 ns at ff, on another path.
- The tree builder gave a lite register to a leaf over 400 um away in flow-15; flow/scripts/lite_leaves.tcl moves such registers to the nearest leaf of the same level, a step of the project's own that the builder's options (cluster size and diameter, tried at 10 and 30 um and 8 and 20 um) did not replace.
- The scheduler proof takes about 11 minutes on two cores. Revision B's grants task closes only with Z3.
- Revision B's cell count in `eco/revision_b/run.sh` compares two whole syntheses, so it says little about the size of the change. The proved edit adds 73 cells and removes three.
- Under revision B the burst run passes with either grant rule in the reference: its checks do not see the rule at the outputs. In the bench only contention's drop count and symbol compare tell the two rules apart; `eco/revision_b/run.sh` also compares grant traces.
- Two sign-off runs, an ECO round and the kit's decks side by side ran the 47 GB machine out of memory (flow-6); `make -j 3 signoff` runs the two sign-off runs side by side. In flow-8 the two sign-off runs, the own checks and one more finish stage reached 40 GB, and the extra stage was stopped.
- The ECO rounds' slew check (report_check_types) holds clock pins to the design-wide 1.5 ns, since OpenSTA applies the constraints' clock-path limit only to ideal clocks; only the clock_relay and slew_fix stages and `tests/clock/check_clock_path.sh` hold them to 0.5 ns. The 150 ps limit at tt is measured by the tree stage on placement parasitics and by the clock_fix stage on the routed design. flow/scripts/clock_slew.tcl, the tree stage's check, reads a routed database without applying its extraction (the timer sees it only once read back as SPEF); the flow runs it only on the unrouted tree database.
- The clock_fix stage moved one clone 56 um toward its registers and does not repair hold after it: those four registers hold +0.002 ns at ff in sign-off, the design's worst hold slack.
- The hub nets to the farthest taps slew up to 0.5 ns at ss on placement parasitics, over the tree's 0.2 ns limit; a relay to each tap met it but added 0.2 ns to the latest leaves (doc/plan.rst, Clock tree). Once routed they pass the constraints' 0.5 ns (Known issues). The tree stage still builds them without relays; the clock_relay stage relays those near the limit after the route, each relay adding about 0.2 ns at ss behind it, and leaves the balance and the hold repair to the ECO's rounds. On flow-16's clock_relay database tests/clock reads 3.947 ns of insertion and 0.851 ns of skew at ss, against 3.8 and 0.6 ns, before the ECO's balance, and 3.674 and 0.466 ns on the final database, where sign-off's port skew is 0.312 ns at ss (flow-15: 0.183 ns).
- The relay limits (80% of the clock-path limit ahead of the ECO, 90% in slew_fix) leave room for the difference between this project's extraction and sign-off's, which has not been measured on the clock pins. A relay that slew_fix puts in after the ECO is not balanced and its hold is not repaired. An antenna diode beside a relayed load moves onto the relay's net with that load.
- The hand-off constraints name the port-budget registers that a one-corner session chooses, where sign-off, with its three corners, chose others; on flow-10's views the read-back slack is 4 ps (setup) and 22 ps (hold) below sign-off's (flow-8: 49 and 18 ps).
- The balance stage after the first global route added 1,218 pads, of which the ECO's balance took 478 off again; on flow-10 it did not bring the routed skew down (0.658 ns against flow-9's 0.684 ns).
- Each ECO round met pins of unchanged reset-tree loads without an access point (DRT-1231) and ran again in a new session, about ten minutes each time; the cause at the pin was not found.
- The ECO rounds' split of a net whose loads miss the slew limit puts one buffer halfway to the middle of those loads, which for loads on both sides of the driver is the driver itself; on flow-15 it left two SRAM address pins at 1.98 and 1.69 ns after five rounds. The slew_fix stage mends what the rounds leave, but the rounds' rule was not changed, since that would have meant the ECO stage again.
- The global route sends some hub nets round: on flow-15's ECO database 19 of 64 hub nets had guides reaching 31 to 962 um beyond their pins' box. Only clock_hub_1 (962 um, 0.648 pF, registers clocked 4.06 ns after the pin) is given a corridor, by the 300 um limit; the others keep the global route's path, which the clock check passes. Guides over the whole pins' box stopped the detailed router, and why was not found.
- The hand-off read-back gives setup well above sign-off's, whose worst path lies inside the block (`u_accumulator/g_slot[1]`): +0.455 ns against +0.208 ns on flow-16's base, +0.581 against +0.245 ns on flow-15's; why the read-back does not report that path was not found. Its hold on flow-16's base, +0.052 ns, is 0.028 ns below sign-off's +0.080 ns (the port-budget registers above).
- finish's `drt::check_drc` lists metal spacing shapes on hub nets on every run (192 on flow-16, 117 on flow-15, 45 on flow-7), which sign-off's drc with the kit's deck does not find; they were not looked into.
