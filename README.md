# chip_eq

chip_eq is a four-carrier HSPA+ chip equalizer and despreader for a drive-test receiver. Each carrier arrives at two samples per chip and passes a 32-tap fractionally spaced equalizer, a descrambler with its own Gold-code generator and a 16-point fast Hadamard transform that yields the 15 SF16 data codes. Eight sky130 SRAM banks hold 512 chips of every carrier, and a single-cycle bank scheduler grants two reads per cycle to a shared array of eight complex MAC lanes. The block runs at 76.8 MHz in sky130hd and is implemented flat as one level.

![Routed chip_eq](runs/layout_final.png)

The picture is the routed design of run flow-8 (runs/flow-8.rst): banks 0 to 3 in the south row, banks 4 to 7 in the north row, and the logic in the central channel between them.

## Status

This repository is **not signed off**. Run flow-8 is `make -j 3 signoff` from an empty build folder on a replaced machine, at commit `6eab3b8` (brought to `e0c179c` before its sign-off runs, a change of the bench and documents only): every stage from synthesis to GDS, the ECO stage's closing rounds (converged after four rounds with no net over the antenna ratio, no slew or capacitance miss and no router marker), revision B's layout change, both sign-off runs, the own checks and the hand-off views. Its full sign-off run of the base revision (restarted by hand with `--record` once a stale pending row was removed) gave SIGNOFF FAIL with 28 checks passed, drc, lvs, antenna, electrical and slack among them, and one failed: clocks, where 8 of 11,270 register clock pins slew 161.98 ps at tt against 150 ps (runs/flow-8.rst). The project's own clock check also fails on flow-8 (3.829 ns of insertion and 0.766 ns of skew at ss, against 3.8 and 0.6), and revision B is not signed off (below). The figures below come from the run named in each row; every figure that involves the SRAM rests on its typical-only Liberty, so it is an estimate. The design is flat, so the sign-off command's timing is already flat timing.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.0208 ns | WNS +0.151 ns in sign-off's slack check (func); +0.055 ns in the finish stage, extracted | flow-8 |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | no negative slack | WNS +0.062 ns in sign-off's slack check (func and shift) | flow-8 |
| AXI4-Lite clock, related to the core clock | 26.0416 ns | timed with the core clock in the same run | flow-8 |
| Scan shift on both clock ports | 50 ns | timed in shift mode in the same run, slack check passed | flow-8 |
| Throughput, bench_chip_cycles | at most 20 cycles per chip | 20.00 | sign-off bench, run workload |
| Latency, uncontended at DELAY 0 | at most 15 cycles | 14 cycles for every chip | tests/latency |
| Core clock insertion delay | at most 3.8 ns | **3.829 ns** at ss, 1.424 ns at ff, extracted on the final database (tests/clock); missed | flow-8 |
| Core clock skew | at most 0.6 ns | **0.766 ns** at ss, 0.287 ns at ff (tests/clock); missed. Sign-off's clocks check reads 0.745 ns and passes its own limit | flow-8 |
| Clock pin slew (sign-off's clocks check) | at most 150 ps at tt | **161.98 ps** on 8 of 11,270 register clock pins, in func and shift; missed | flow-8 |
| First-grant reserve | 1.5 ns on every first-grant path | 1.648 ns at worst (through oldest[1]; 1.711, 1.704 and 1.928 ns through the other three), extracted, finish stage | flow-8 |
| Outline | 4:3 at 45% starting utilization, fixed at RTL freeze | 2621.68 x 1966.26 µm, 44.69% at the first placement | flow-8 (as flow-5) |
| Pin sides | samples west, symbols east, clock and control south-west | as specified, held by tests/floorplan | flow-8 |
| Signal and power layers | signals met1 to met4, power met4 and met5 | set in the flow and held by tests/floorplan; global route on met1 to met4 with no overflow | flow-5 |
| Static IR drop | at most 3% per rail, 5 mW per macro | 0.039% (0.707 mV) worst rail in sign-off's ir check | flow-8 |
| Cells | about 38,000 planned, at most 114,000 synthesized | 95,773 synthesized | flow-8 |

RTL freeze is declared at commit `2bc0997`. From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit; the one such change so far is `4956631` (the crossings check of the full sign-off run), which moved the 45% outline by 0.04 µm, so the outline is fixed again at that RTL. Revision B, the functional ECO, is a patch in `eco/revision_b/` applied to a copy, and a script on the routed base layout.

What is closed and what is open is listed in [Closed and open](#closed-and-open).

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SBY with Yices and Z3, KLayout, Magic and Netgen, Python 3 with docutils, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make test` | What CI runs: lint, documents, model self-test and cases, the ECO's report readers on known and bad reports, the sign-off bench with coverage and mutants, the scheduler proof, the grant-trace, latency and reset tests, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair, with the placed timing report, the clock estimate, the layout picture and a checksum of the placed cells |
| `make finish` | The clock trunk and trees, global routing with its repair, detailed routing, the timing and antenna ECO on the routed database (up to five rounds, each in its own session: diodes, extraction, slew, capacitance, sizing for the first-grant reserve and setup, hold buffers, routing of the changed nets, extraction; the third and later buffer SRAM pins, size drivers on the extracted routes and place diodes by script), fill and the GDS (flow/backend.mk); each stage saves its database and reruns only when its inputs' content changes |
| `make handoff` | The hand-off views in `build/handoff`: GDS, abstract LEF, Liberty at ss and ff, netlist, SPEF at ss and ff, constraints that stand on their own, the pin order, the grant-trace comparison of the RTL, synthesized and final netlists on four workloads, and the worst slack of the views read back in OpenSTA |
| `make eco_handoff` | The same views of revision B in `build/handoff/revision_b` |
| `make eco_rtl` | Revision B's patch on a copy, with its proof, grant-trace and latency tests |
| `make eco_signoff` | Revision B's synthesis, its change on the routed base layout, and its sign-off run |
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

Closed, each with the test that shows it:

- The full design at eight lanes, at its planned size, in SystemVerilog (`rtl/`), lint-clean (`make lint`), frozen at commit `2bc0997` with one later change for a sign-off finding (`4956631`).
- The specification, the interface and the design review (`doc/`), with the six cases of a second review (DR-13 to DR-18) and their tests.
- The reference model, cycle-exact for the scheduler and bit-exact for the data path, with its self-test of the Gold code against TS 25.213 section 5.2.2 (`make model`).
- The sign-off bench, 12 runs and a grant-trace extra bench: bench 16 of 16, coverage and mutants pass in flow-6's and flow-8's full runs (100% of lines and branches; 29 of 30 and 19 of 20 mutants caught). It runs in CI.
- The scheduler proved equal to a direct form of its rule for all inputs at 16 pending chips (`make formal`).
- The grant trace of the RTL equal to the model's on the sustained, burst, drop and pair_retire workloads, and every equalized chip's cycle and value (`make trace`, `make latency`).
- Writes applied exactly once across lite and core resets of 0.6 to 130 ns at every phase (`make resets`, on `4956631`).
- `make -j 3 signoff` from a clean clone runs every stage to GDS, both sign-off runs and the own checks: flow-6 (at `4e7b9eb`, stages to routing shared with flow-5) and flow-8 (at `6eab3b8`, from an empty build folder). Both full runs completed in both modes at every corner, with every miss listed (runs/flow-6.rst, runs/flow-8.rst).
- On flow-8's GDS: drc (the kit's deck, no marker), lvs, routing, antenna, electrical, slack (setup +0.151 ns, hold +0.062 ns), parasitics, crossings, ir, power, structure, equiv, rtl, gatesim and the rest of the full run pass, all but clocks.
- The ECO stage's closing rounds by make: on flow-8 they converged after four rounds with no net over the antenna ratio, no slew or capacitance miss on the flow's extraction, no router marker and every first-grant path at 1.648 ns or more.
- Electrical on flow-8: the closing rounds buffered 22 SRAM outputs that were over 90% of their capacitance limit (`6eab3b8`, after flow-7's one miss at 28.08 fF), and sign-off's electrical check passes.
- The 1.5 ns first-grant reserve on flow-8: 1.648 ns at worst in the finish stage (flow-7: 1.458 ns).
- The hand-off views (`make handoff`) of flow-8: GDS, abstract LEF, Liberty at ss and ff, netlist, SPEF, SDC, pin order, and the final netlist's grant-trace comparison (6 passed).
- Own checks on flow-8 (`make own_checks`, 7 of 9 pass): scan shift through all chains, four-state simulation (50 passed), grant traces of the synthesized and final netlists (6 passed each), floorplan, revision B's patch tests and its synthesized netlist's trace pass; the clock check and revision B's final-netlist trace fail (below).
- The floorplan, placement and scan chains held to their targets, the outline to the one fixed at RTL freeze (`tests/floorplan` on flow-8's placement, all met, with the scheduler's middle cell in its thinned area).
- The constraints' early sign-off (`make early`) passes lock, sdc, exceptions, constrained and placement.
- The ECO's antenna report reader, checked on a known report and three bad inputs (`make eco_readers`, in `make test`; seen to fail on a reader that skips unknown lines).
- CI (`.ci/run`, which runs `make test`) passed at commit `a1dd2dc` in a fresh clone with an empty HOME and no other environment, in 18 minutes. At `284242e`, with the scheduler-area row taken out, it failed on that item (above).

Open, each listed in `signoff/pending` with its figure where it is a sign-off item:

- Clocks: 8 of 11,270 register clock pins over 150 ps of slew at tt in flow-8's full run (161.98 ps at worst, six of them behind `clock_tree_367`, a `clkbuf_8` carrying 96 fF). A closing-round rule that sized up such drivers cleared them but raised the latest insertion to 4.030 ns, since the resized buffer's input net, routed again, slewed to 0.635 ns; it was not committed.
- The clock tree targets of the project's own check: 3.829 ns of insertion and 0.766 ns of skew at ss on flow-8's final database (flow-7: 3.628 and 0.558 ns). The routed design met both (3.516 and 0.462 ns); the ECO's second round put a diode on the hub net `clock_hub_pair_2` and routed it again, as every round routes the trunk and hub nets, and the new route carries 0.15 pF more, which delays the taps behind it by 0.2 to 0.3 ns.
- The scheduler's thinned area: CI's placements at `6eab3b8` and `284242e` put the scheduler's middle cell 39 and 34 µm west of it, while flow-8's placement of the same netlist met it. Global placement did not repeat between these runs at one thread count, so the floorplan check meets or misses this item by run; it is listed in signoff/pending so that CI counts it apart.
- `make eco_handoff` has not been run, since revision B's layout is wrong.
- Revision B: its patch, proofs and bench pass on the RTL (the bench 16 of 16 since `e0c179c`, where the burst run drives carrier 1 to 9 pending chips, since carrier 0's priority retires its oldest chip within 8 cycles, and contention moves a segment's marker to its first word where an unused one would otherwise be used first). Its layout change on flow-8 (9 cells) is wrong: the final netlist differs from revision B's synthesized netlist in 913 registers' next states, gatesim fails five runs on it, and 34 nets are left open, the new cells' and the clock trunk and hub nets, so routing, lvs, drc (minimum-area shapes on the hub nets), parasitics, antenna, equiv, rtl, gatesim, slack (hold -0.047 ns at ff), clocks and frozen fail (runs/flow-8.rst, section Revision B). Its final netlist's grant trace differs on burst, drop and pair_retire. The netlist edit has never been proved equal to the patch.

Weaknesses found and not yet answered:

- Sign-off holds the SRAM address and mask pins to the constraints' 1.5 ns slew limit, while the flow holds them to the view's 0.5 ns default. The view's timing tables end at 0.04 ns, so every SRAM figure at those pins is extrapolated either way.
- The ECO's first two rounds repair slew, capacitance and setup on wire-load estimates of the nets they change (EST-0027): flow-6's second round ended at -0.043 ns and 213 slew pins once extracted. The closing rounds size and buffer on the extracted routes, but their setup repair still sees changed nets through estimates.
- The closing rounds put a buffer at every SRAM input whose net carried more than 8 diodes or was over the ratio (46 in flow-7, 47 in flow-8); the limit of 8 is taken from flow-5's figures, not derived.
- `repair_antennas` stopped with SIGSEGV on flow-7's third-round database; the closing rounds place diodes by their own script, one per input over the ratio, and rely on the next round's check.
- The global stage and the ECO count congestion from the router's report file and take a missing file as no congested edge, since the router writes none then; this reading has not been seen to fail on a bad input.
- The floorplan derives the outline from the synthesized area, so any RTL change moves it; the outline is held by the floorplan check, not set by the floorplan.
- Mutants 21 and 91 (no reset on `u_scheduler.older_pair` and `u_fht.oldest_valid`) survive the bench and are proved by `tclsh tests/formal/run_no_reset.tcl` to change no output. The proof takes about 11 minutes and is not run in CI. The proved copy holds the register during reset, where the mutant keeps clocking it.
- The trace extra bench reads the bank pins through a probe bound to the SRAM module, not only at the ports.
- After two drops with a frame marker between them, a carrier's symbols after the second gap are sent one chip off until the next frame start (doc/interface.rst, Pending limit). Only traffic far outside the input contract does this.
- The scheduler proof takes about 11 minutes on two cores. Revision B's grants task closes only with Z3.
- Revision B's cell count in `eco/revision_b/run.sh` compares two whole syntheses, so it says little about the size of the change. The layout script adds 9 cells.
- Under revision B the burst run passes with either grant rule in the reference: its checks do not see the rule at the outputs. In the bench only contention's drop count and symbol compare tell the two rules apart; `eco/revision_b/run.sh` also compares grant traces.
- Two sign-off runs, an ECO round and the kit's decks side by side ran the 47 GB machine out of memory (flow-6); `make -j 3 signoff` runs the two sign-off runs side by side. In flow-8 the two sign-off runs, the own checks and one more finish stage reached 40 GB, and the extra stage was stopped.
- The ECO rounds read clock pins only against the constraints' 0.5 ns clock slew limit at ss and ff, so they cannot see the 150 ps limit at tt that sign-off applies.
