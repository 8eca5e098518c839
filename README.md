# chip_eq

chip_eq is a four-carrier HSPA+ chip equalizer and despreader for a drive-test receiver. Each carrier arrives at two samples per chip and passes a 32-tap fractionally spaced equalizer, a descrambler with its own Gold-code generator and a 16-point fast Hadamard transform that yields the 15 SF16 data codes. Eight sky130 SRAM banks hold 512 chips of every carrier, and a single-cycle bank scheduler grants two reads per cycle to a shared array of eight complex MAC lanes. The block runs at 76.8 MHz in sky130hd and is implemented flat as one level.

![Routed chip_eq](runs/layout_final.png)

The picture is the routed design of run flow-4 (runs/flow-4.rst, detailed routing and the timing ECO from the frozen RTL): banks 0 to 3 in the south row, banks 4 to 7 in the north row, and the logic in the central channel between them.

## Status

This repository is **not signed off**. The full sign-off run (`signoff run signoff/chip_eq.toml -j 8`) has completed once on a routed GDS, that of run flow-4 routed again: the frozen RTL of commit `2bc0997` with the flow of commit `d94d94f`. Its verdict is SIGNOFF FAIL (19 passed; failed: structure, crossings, routing, antenna, drc, lvs, parasitics, slack, clocks, electrical, record), with every failing check listed in `signoff/pending` and below. Figures marked extracted come from the routed database; earlier ones use estimated parasitics. Every figure that involves the SRAM rests on its typical-only Liberty, so it is an estimate. The design is flat, so the sign-off command's timing is already flat timing.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.0208 ns | WNS -0.604 ns in the sign-off run, on a path that the timing ECO broke; +0.531 ns extracted on the route stage's database, before the ECO | flow-4 routed again |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | no negative slack | WNS -0.107 ns in the sign-off run (-0.116 ns at tt); -0.111 ns extracted before the ECO | flow-4 routed again |
| AXI4-Lite clock, related to the core clock | 26.0416 ns | timed with the core clock in the same run | flow-4 routed again |
| Scan shift on both clock ports | 50 ns | setup met in shift mode in the sign-off run; hold misses as in func | flow-4 routed again |
| Throughput, bench_chip_cycles | at most 20 cycles per chip | 20.00 | sign-off bench, run workload |
| Latency, uncontended at DELAY 0 | at most 15 cycles | 14 cycles for every chip | tests/latency |
| Core clock insertion delay | at most 3.8 ns | 3.384 ns at ss, 1.279 ns at ff, extracted on the route stage's database; 2.967 ns on the final database, where 26 trunk nets are open | flow-4 routed again |
| Core clock skew | at most 0.6 ns | 0.388 ns at ss, 0.165 ns at ff, extracted on the route stage's database; 1.009 ns on the final database (open trunk nets) | flow-4 routed again |
| First-grant reserve | 1.5 ns on every first-grant path | 1.037 ns extracted on the route stage's database; 0.533 ns after the timing ECO, to u_scheduler/bank_addr1[18] | flow-4 routed again |
| Outline | 4:3 at 45% starting utilization, fixed at RTL freeze | 2621.64 x 1966.23 µm, 44.69% at the first placement | flow-3, flow-4 |
| Pin sides | samples west, symbols east, clock and control south-west | as specified, held by tests/floorplan | flow-4 |
| Signal and power layers | signals met1 to met4, power met4 and met5 | set in the flow and held by tests/floorplan; global route on met1 to met4 with no overflow | flow-4 |
| Static IR drop | at most 3% per rail, 5 mW per macro | 0.04% (0.71 mV) worst on VDD, static, fed at the 71 met5 pin shapes of each rail, at 136.66 mW (the sign-off run's power figure) | flow-4 routed again |
| Cells | about 38,000 planned, at most 114,000 synthesized | 95,774 synthesized | flow-3 |

RTL freeze is declared at commit `2bc0997`. From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Revision B, the functional ECO, is a patch in `eco/revision_b/` applied to a copy, and a script on the routed base layout.

What is closed and what is open is listed in [Closed and open](#closed-and-open).

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SBY with Yices and Z3, KLayout, Magic and Netgen, Python 3 with docutils, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make test` | What CI runs: lint, documents, model self-test and cases, the sign-off bench with coverage and mutants, the scheduler proof, the grant-trace, latency and reset tests, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair, with the placed timing report, the clock estimate and the layout picture |
| `make finish` | The clock trunk and trees, global routing with its repair, detailed routing, the timing and antenna ECO on the routed database (diodes, first-grant reserve, setup and hold on extracted parasitics), fill and the GDS (flow/backend.mk); each stage saves its database and reruns only when its inputs' content changes |
| `make handoff` | The hand-off views in `build/handoff`: GDS, abstract LEF, Liberty at ss and ff, netlist, SPEF at ss and ff, SDC and the pin order |
| `make eco_rtl` | Revision B's patch on a copy, with its proof, grant-trace and latency tests |
| `make eco_signoff` | Revision B's synthesis, its change on the routed base layout, and its sign-off run |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off runs of both revisions and the project's own checks |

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

- The full design at eight lanes, at its planned size, in SystemVerilog (`rtl/`), lint-clean (`make lint`), frozen at commit `2bc0997`.
- The specification, the interface and the design review (`doc/`), with the six cases of a second review (DR-13 to DR-18) and their tests.
- The reference model, cycle-exact for the scheduler and bit-exact for the data path, with its self-test of the Gold code against TS 25.213 section 5.2.2 (`make model`).
- The sign-off bench, 12 runs and a grant-trace extra bench: `signoff run signoff/chip_eq.toml --only lock,design,bench,mutants,coverage` passes, with FIGURE chip_cycles 20, 100% of lines and branches, and 29 of 30 and 19 of 20 mutants caught. It runs in CI.
- The scheduler proved equal to a direct form of its rule for all inputs at 16 pending chips (`make formal`).
- The grant trace of the RTL equal to the model's on the sustained, burst, drop and pair_retire workloads, and every equalized chip's cycle and value (`make trace`, `make latency`).
- Writes applied exactly once across lite and core resets of 0.6 to 130 ns at every phase (`make resets`).
- Revision B as a patch with its proof, trace and latency tests on a patched copy (`make eco_rtl`), and its synthesized netlist's grant trace equal to the model's revision B trace (`tests/trace/run.sh --revision eco netlist`).
- The clock tree within 3.8 ns and 0.6 ns at ss and ff on the route stage's extracted database of flow-4 routed again (3.384 and 0.388 ns at ss; `tests/clock/check_clock_tree.sh --db build/flow/10_route.odb`). On the final database it fails, see below.
- The sign-off run's checks that pass on flow-4's routed GDS: lock, design, size, bench, coverage, mutants, equiv, rtl, gatesim, grid, macros, placement, corners, sdc, constrained, exceptions, power and ir.
- On the final netlist and database of flow-4 routed again: the scan shift simulation through all eight chains (`tests/scan/run.sh`, 9 passed), the four-state simulation with no unknown control output after reset (`tests/xcheck/run.sh`, 50 passed), and the grant trace equal to the model's on all four workloads for the synthesized and the final netlist (`tests/trace/run.sh netlist`, 6 passed each); revision B's synthesized netlist matches the model's revision B trace (6 passed).
- The floorplan, placement and scan chains held to their targets, the outline to the one fixed at RTL freeze (`tests/floorplan`, with one listed miss below).
- The constraints' early sign-off (`make early`) passes lock, sdc, exceptions, constrained and placement.
- CI (`.ci/run`, which runs `make test`) passes from a clean clone of commit `9bc08ae` with an empty HOME, in about 31 minutes beside a detailed-routing run on 8 threads.

Open, each listed in `signoff/pending` with its figure:

- The full sign-off run completed once on flow-4's routed GDS with SIGNOFF FAIL. Failing: slack (setup -0.604 ns, hold -0.107 ns at ff), clocks (clock pin slew 213.7 ps at tt against 150 ps), electrical (slew and capacitance), antenna (16 nets), parasitics, routing, lvs (26 open clock trunk nets) and drc (32 met3 and 24 met4 minimum-area shapes on those nets; nothing else), crossings (the AXI4-Lite response registers released by s_axil_aresetn without reset_sync). Structure failed in that run on the unused AXI4-Lite inputs and constant response bits, which the interface specification leaves unused; they are now listed under `[[allow]]` with those reasons, and `signoff run signoff/chip_eq.toml --only structure` passes. The record check had no row yet; `runs/signoff.csv` has since been written by `signoff run signoff/chip_eq.toml --record --only bench,size,placement,routing,power,slack,exceptions` on the same GDS (13 figures), so the next full run compares against it. The figures and causes are in `signoff/pending` and runs/flow-4.rst.
- The timing and antenna ECO stage (`flow/scripts/eco.tcl`) made the design worse: setup from +0.531 to -0.604 ns (a clone placed 140 µm from its driver while the repair saw only wire-load estimates), 26 clock trunk nets open after its detailed routing, and 16 nets still over the antenna ratio after 4,158 diodes. The route stage's database, before it, had 71 nets over the antenna ratio, hold -0.111 ns and none of these opens.
- The 1.5 ns first-grant reserve: 1.037 ns extracted before the ECO, 0.533 ns after it.
- The scheduler's thinned area, which misses the scheduler's middle by 22 µm in flow-4.
- Revision B's change on the routed layout (`eco/revision_b/layout.tcl`) stopped in detailed routing with DRT-0206 (checkConnectivity) on clock_hub_pair_8, one of the base layout's open trunk nets, so revision B has no layout and `signoff/chip_eq_b.toml` has not run.
- The hand-off views (`make handoff`) have not been written from this layout.
- `make signoff` has not yet run from a clean checkout.

Weaknesses found and not yet answered:

- Sign-off holds the SRAM address and mask pins to the constraints' 1.5 ns slew limit, while the flow holds them to the view's 0.5 ns default. The view's timing tables end at 0.04 ns, so every SRAM figure at those pins is extrapolated either way.
- The AXI4-Lite response registers (`s_axil_bvalid`, `s_axil_bresp`, `s_axil_rvalid`) take s_axil_aresetn directly, while the constraints take hold from that port off, so their reset removal is not timed (found by the sign-off run's crossings check).
- The clock tree is built to the constraints' 0.5 ns clock-path slew at the slow corner; sign-off holds clock pins to 150 ps at tt, which 1,075 of 11,268 miss.

- Mutants 21 and 91 (no reset on `u_scheduler.older_pair` and `u_fht.oldest_valid`) survive the bench and are proved by `tclsh tests/formal/run_no_reset.tcl` to change no output. The proof takes about 11 minutes and is not run in CI. The proved copy holds the register during reset, where the mutant keeps clocking it.
- The trace extra bench reads the bank pins through a probe bound to the SRAM module, not only at the ports.
- After two drops with a frame marker between them, a carrier's symbols after the second gap are sent one chip off until the next frame start (doc/interface.rst, Pending limit). Only traffic far outside the input contract does this.
- The scheduler proof takes about 11 minutes on two cores. Revision B's grants task closes only with Z3.
- Revision B's cell count in `eco/revision_b/run.sh` compares two whole syntheses, so it says little about the size of the change. The layout script adds 9 cells.
- CI takes well over the aim of 20 minutes, mostly for the proofs, the mutants and the placement of the full design.
