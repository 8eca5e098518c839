# chip_eq

chip_eq is a four-carrier HSPA+ chip equalizer and despreader for a drive-test receiver. Each carrier arrives at two samples per chip and passes a 32-tap fractionally spaced equalizer, a descrambler with its own Gold-code generator and a 16-point fast Hadamard transform that yields the 15 SF16 data codes. Eight sky130 SRAM banks hold 512 chips of every carrier, and a single-cycle bank scheduler grants two reads per cycle to a shared array of eight complex MAC lanes. The block runs at 76.8 MHz in sky130hd and is implemented flat as one level.

![Routed chip_eq](runs/layout_final.png)

The picture is the routed design of run flow-5 (runs/flow-5.rst): banks 0 to 3 in the south row, banks 4 to 7 in the north row, and the logic in the central channel between them.

## Status

This repository is **not signed off**. The full sign-off run (`signoff run signoff/chip_eq.toml -j 8`) has completed once, with SIGNOFF FAIL, on the GDS of run flow-4 routed again (RTL of commit `2bc0997`, flow of `d94d94f`). Three changes answer its findings: the AXI4-Lite responses are released through a reset synchronizer of their own (RTL, commit `4956631`, for the crossings check), clock gate clones drive at most 0.04 pF (for the clocks check's 150 ps at tt), and the timing and antenna ECO runs in rounds that route the clock trunk again and repair on each round's extraction (commits `6199a63` to `2656a32`). Tried on flow-4's route database, the ECO in rounds made routing, parasitics, lvs and drc pass (runs/flow-4.rst). Run flow-5 (RTL of `4956631`, ECO round script of `2656a32`) took the changed RTL from a fresh clone with an empty build folder through routing and the ECO's first round by make; its second ECO round and the finish stage were run by hand from that round's database, because the stage as it then stood stopped in its second round (EST-0104; each round now has a session of its own). On flow-5's GDS a sign-off run of the checks that the changes aimed at (`--only`) passed crossings, slack (both modes, every corner), clocks, routing, lvs, drc, parasitics, structure, equiv and rtl; antenna (8 nets) and electrical stay open. The full sign-off run on flow-5 and `make signoff` from the clean clone (started again at commit `aab4141`, with the ECO in separate sessions) have not finished at this commit. The figures below come from the run named in each row; those marked extracted come from routed databases, earlier ones use estimated parasitics. Every figure that involves the SRAM rests on its typical-only Liberty, so it is an estimate. The design is flat, so the sign-off command's timing is already flat timing.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.0208 ns | WNS +0.022 ns in sign-off's slack check (func); +0.018 ns in the finish stage, extracted | flow-5 |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | no negative slack | WNS +0.079 ns at ff, +0.173 ns at tt, in sign-off's slack check (func and shift) | flow-5 |
| AXI4-Lite clock, related to the core clock | 26.0416 ns | timed with the core clock in the same run | flow-5 |
| Scan shift on both clock ports | 50 ns | setup +20.5 ns at ss, hold +0.079 ns at ff, in shift mode | flow-5 |
| Throughput, bench_chip_cycles | at most 20 cycles per chip | 20.00 | sign-off bench, run workload |
| Latency, uncontended at DELAY 0 | at most 15 cycles | 14 cycles for every chip | tests/latency |
| Core clock insertion delay | at most 3.8 ns | 3.626 ns at ss, 1.327 ns at ff, extracted on the final database (tests/clock) | flow-5 |
| Core clock skew | at most 0.6 ns | 0.556 ns at ss, 0.185 ns at ff, extracted on the final database (tests/clock) | flow-5 |
| Clock pin slew (sign-off's clocks check) | at most 150 ps at tt | passes in func and shift (flow-4: 213.7 ps, 1,075 pins over) | flow-5 |
| First-grant reserve | 1.5 ns on every first-grant path | 0.018 ns extracted after the ECO rounds (finish stage), 0.593 ns after global routing | flow-5 |
| Outline | 4:3 at 45% starting utilization, fixed at RTL freeze | 2621.68 x 1966.26 µm, 44.69% at the first placement (2621.64 x 1966.23 µm before the RTL change of `4956631`) | flow-5 |
| Pin sides | samples west, symbols east, clock and control south-west | as specified, held by tests/floorplan | flow-5 |
| Signal and power layers | signals met1 to met4, power met4 and met5 | set in the flow and held by tests/floorplan; global route on met1 to met4 with no overflow | flow-5 |
| Static IR drop | at most 3% per rail, 5 mW per macro | 0.04% (0.71 mV) worst on VDD, static, fed at the 71 met5 pin shapes of each rail, at 136.66 mW; not yet run on flow-5 | flow-4 routed again |
| Cells | about 38,000 planned, at most 114,000 synthesized | 95,781 synthesized | flow-5 |

RTL freeze is declared at commit `2bc0997`. From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit; the one such change so far is `4956631` (the crossings check of the full sign-off run), which moved the 45% outline by 0.04 µm, so the outline is fixed again at that RTL. Revision B, the functional ECO, is a patch in `eco/revision_b/` applied to a copy, and a script on the routed base layout.

What is closed and what is open is listed in [Closed and open](#closed-and-open).

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SBY with Yices and Z3, KLayout, Magic and Netgen, Python 3 with docutils, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make test` | What CI runs: lint, documents, model self-test and cases, the sign-off bench with coverage and mutants, the scheduler proof, the grant-trace, latency and reset tests, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair, with the placed timing report, the clock estimate and the layout picture |
| `make finish` | The clock trunk and trees, global routing with its repair, detailed routing, the timing and antenna ECO on the routed database (up to four rounds, each in its own session: diodes, extraction, slew, capacitance, sizing for the first-grant reserve and setup, hold buffers, routing of the changed nets and the clock trunk, extraction; the third and fourth buffer SRAM pins, size drivers on the extracted routes and place diodes by script), fill and the GDS (flow/backend.mk); each stage saves its database and reruns only when its inputs' content changes |
| `make handoff` | The hand-off views in `build/handoff`: GDS, abstract LEF, Liberty at ss and ff, netlist, SPEF at ss and ff, SDC and the pin order |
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
| `tests/` | Generated cases, grant-trace, latency, proof, floorplan, clock, four-state and scan checks |
| `constraints/` | The SDC of each mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `eco/` | Revision B, the functional ECO, as patches applied to a copy |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `doc/` | The specification, the interface and the design review |
| `runs/` | The run table, the run records and report excerpts |

## Closed and open

Closed, each with the test that shows it:

- The full design at eight lanes, at its planned size, in SystemVerilog (`rtl/`), lint-clean (`make lint`), frozen at commit `2bc0997` with one later change for a sign-off finding (`4956631`).
- The specification, the interface and the design review (`doc/`), with the six cases of a second review (DR-13 to DR-18) and their tests.
- The reference model, cycle-exact for the scheduler and bit-exact for the data path, with its self-test of the Gold code against TS 25.213 section 5.2.2 (`make model`).
- The sign-off bench, 12 runs and a grant-trace extra bench: `signoff run signoff/chip_eq.toml --only lock,design,bench,mutants,coverage` passes on the RTL of `4956631` (`make function`), with FIGURE chip_cycles 20, 100% of lines (603) and branches (193), and 29 of 30 and 19 of 20 mutants caught. It runs in CI.
- The scheduler proved equal to a direct form of its rule for all inputs at 16 pending chips (`make formal`).
- The grant trace of the RTL equal to the model's on the sustained, burst, drop and pair_retire workloads, and every equalized chip's cycle and value (`make trace`, `make latency`).
- Writes applied exactly once across lite and core resets of 0.6 to 130 ns at every phase (`make resets`, on `4956631`).
- Revision B as a patch with its proof, trace and latency tests on a patched copy (`make eco_rtl`, 8 passed on the clean clone), and its synthesized netlist's grant trace equal to the model's revision B trace (`tests/trace/run.sh --revision eco netlist`, on flow-4's build).
- On flow-5's GDS, sign-off's crossings (the AXI4-Lite responses now released through `u_regs/u_lite_reset_sync`), slack (setup +0.022 ns, hold +0.079 ns, both modes, every corner), clocks (clock pin slew within 150 ps at tt), routing, lvs, drc (the kit's deck, no marker), parasitics, structure, equiv and rtl checks pass (`--only` run, runs/flow-5.rst).
- The scan shift simulation through all eight chains on flow-5's final database (`tests/scan/run.sh`), the four-state simulation with no unknown control output after reset (`tests/xcheck/run.sh`, 50 passed), and the grant trace of flow-5's final netlist equal to the model's on all four workloads (`tests/trace/run.sh netlist`, 6 passed).
- On flow-4's route database, the ECO stage in rounds gave a layout on which sign-off's routing, parasitics, lvs and drc checks pass (runs/flow-4.rst); the open clock trunk nets of the earlier ECO are gone.
- The clock tree within 3.8 ns and 0.6 ns at ss and ff on flow-5's final database (3.626 ns and 0.556 ns at ss; `tests/clock/check_clock_tree.sh`).
- The floorplan, placement and scan chains held to their targets, the outline to the one fixed at RTL freeze (`tests/floorplan` on flow-5's placement, one listed miss below).
- The constraints' early sign-off (`make early`) passes lock, sdc, exceptions, constrained and placement.
- CI (`.ci/run`, which runs `make test`) passed at commit `cb73f00` with an empty HOME.

Open, each listed in `signoff/pending` with its figure:

- The full sign-off run on flow-5, and `make signoff` from a clean checkout: started again at `aab4141`, not finished at this commit. The only full run so far (flow-4 routed again) gave SIGNOFF FAIL.
- Antenna: 8 nets over the ratio on flow-5 after two ECO rounds.
- Electrical: slew and capacitance over at ss (213 pins) and tt, among them SRAM dout1 pins over the view's 27.56 fF, which the flow's repair has not buffered.
- The 1.5 ns first-grant reserve: 0.018 ns on flow-5.
- The scheduler's thinned area, which misses the scheduler's middle by 36 µm in flow-5.
- Revision B: its layout script ran by hand on flow-5's final database (0 router markers, 9 nets over the antenna ratio, worst setup -0.59 ns and hold -0.14 ns in the script's own session, with the scan inputs free); its sign-off run (`signoff/chip_eq_b.toml`) has not run. The first-grant reserve that it needs is not kept (above).
- The hand-off views (`make handoff`) have not been written from flow-5.
- The full sign-off run's record row (`runs/signoff.csv`) holds flow-4's figures; it needs renewing with `--record` once a full run on flow-5 has finished.
- The own checks of `make own_checks` on flow-5's synthesized netlist and on revision B's netlists (grant traces) have not run at this commit.

Weaknesses found and not yet answered:

- Sign-off holds the SRAM address and mask pins to the constraints' 1.5 ns slew limit, while the flow holds them to the view's 0.5 ns default. The view's timing tables end at 0.04 ns, so every SRAM figure at those pins is extrapolated either way.
- The ECO's setup repair sees the nets that it changes through wire-load estimates (EST-0027): flow-5's first round ended at +0.017 ns with the reserve on them, and read -0.927 ns once routed and extracted; its second round, on extraction, closed it.
- The global stage and the ECO count congestion from the router's report file and take a missing file as no congested edge, since the router writes none then; this reading has not been seen to fail on a bad input.
- The floorplan derives the outline from the synthesized area, so any RTL change moves it; the outline is held by the floorplan check, not set by the floorplan.
- Mutants 21 and 91 (no reset on `u_scheduler.older_pair` and `u_fht.oldest_valid`) survive the bench and are proved by `tclsh tests/formal/run_no_reset.tcl` to change no output. The proof takes about 11 minutes and is not run in CI. The proved copy holds the register during reset, where the mutant keeps clocking it.
- The trace extra bench reads the bank pins through a probe bound to the SRAM module, not only at the ports.
- After two drops with a frame marker between them, a carrier's symbols after the second gap are sent one chip off until the next frame start (doc/interface.rst, Pending limit). Only traffic far outside the input contract does this.
- The scheduler proof takes about 11 minutes on two cores. Revision B's grants task closes only with Z3.
- Revision B's cell count in `eco/revision_b/run.sh` compares two whole syntheses, so it says little about the size of the change. The layout script adds 9 cells.
- CI takes well over the aim of 20 minutes, mostly for the proofs, the mutants and the placement of the full design.
