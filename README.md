# chip_eq

chip_eq is a four-carrier HSPA+ chip equalizer and despreader for a drive-test receiver. Each carrier arrives at two samples per chip and passes a 32-tap fractionally spaced equalizer, a descrambler with its own Gold-code generator and a 16-point fast Hadamard transform that yields the 15 SF16 data codes. Eight sky130 SRAM banks hold 512 chips of every carrier, and a single-cycle bank scheduler grants two reads per cycle to a shared array of eight complex MAC lanes. The block runs at 76.8 MHz in sky130hd and is implemented flat as one level.

![Routed chip_eq](runs/layout_final.png)

The picture is the routed design of run `route-1` (runs/route-1.rst): banks 0 to 3 in the south row, banks 4 to 7 in the north row, and the logic in the central channel between them.

## Status

This repository is **not signed off**. The figures below come from commit `2bc0997` (the frozen RTL and the flow scripts) and the runs named beside them, whose records are in `runs/`. Figures marked extracted come from the routed database; earlier ones use estimated parasitics. Every figure that involves the SRAM rests on its typical-only Liberty, so it is an estimate. The design is flat, so the sign-off command's timing is already flat timing.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.0208 ns | SETUP_FIGURE | FIGURE_RUN |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | no negative slack | HOLD_FIGURE | FIGURE_RUN |
| AXI4-Lite clock, related to the core clock | 26.0416 ns | timed with the core clock in the same runs | FIGURE_RUN |
| Scan shift on both clock ports | 50 ns | SHIFT_FIGURE | FIGURE_RUN |
| Throughput, bench_chip_cycles | at most 20 cycles per chip | 20.00 | sign-off bench, run workload |
| Latency, uncontended at DELAY 0 | at most 15 cycles | 14 cycles for every chip | tests/latency |
| Core clock insertion delay | at most 3.8 ns | INSERTION_FIGURE | CLOCK_RUN |
| Core clock skew | at most 0.6 ns | SKEW_FIGURE | CLOCK_RUN |
| First-grant reserve | 1.5 ns on every first-grant path | 0.95 ns (high_chip) to 1.33 ns (bank 7 address) at placement; far banks 1.33 to 4.12 ns | flow-3 |
| Outline | 4:3 at 45% starting utilization, fixed at RTL freeze | 2621.64 x 1966.23 µm, 44.69% at the first placement | flow-3 |
| Pin sides | samples west, symbols east, clock and control south-west | as specified, held by tests/floorplan | flow-3 |
| Signal and power layers | signals met1 to met4, power met4 and met5 | ROUTING_FIGURE | FIGURE_RUN |
| Static IR drop | at most 3% per rail, 5 mW per macro | IR_FIGURE | FIGURE_RUN |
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
| `make finish` | The clock trunk and trees, routing, fill and the GDS (flow/backend.mk) |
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

- The full design at eight lanes, at its planned size, in SystemVerilog (`rtl/`), lint-clean (`make lint`).
- The specification, the interface and the design review (`doc/`).
- The reference model, cycle-exact for the scheduler and bit-exact for the data path, with its self-test of the Gold code against TS 25.213 section 5.2.2 (`make model`).
- The sign-off bench: `signoff run signoff/chip_eq.toml --only lock,design,bench,mutants,coverage` passes, with FIGURE chip_cycles 20.00, 100% of lines and 99.4% of branches, and 29 of 30 and 19 of 20 mutants caught.
- The scheduler proved equal to a direct form of its rule for all inputs (`make formal`).
- The grant trace of the RTL equal to the model's on the sustained and burst workloads, and every equalized chip's cycle and value (`make trace`, `make latency`).
- Revision B as a patch with its proof, trace and latency tests on a patched copy (`make eco_rtl`).
- The floorplan, placement and scan chains held to their targets (`tests/floorplan`, `tests/scan` on the placed netlist).
- The constraints' early sign-off (`make early`) passes lock, sdc, exceptions, constrained and placement.
- The grant trace of the synthesized netlist equal to the model's on both workloads, and the four-state check on it (`tests/trace`, `tests/xcheck`).
- CI (`.ci/run`, which runs `make test`) passes from a clean clone in about 27 minutes.

Open, each listed in `signoff/pending` with its figure:

- The sign-off run on the routed GDS of route-1. Detailed routing converged only when resumed by a scratch script after the committed route.tcl was stopped, so a clean rerun of the committed flow to the GDS is still owed. The checker left 6 markers (2 met3 spacing on trunk nets, 4 li1 at one row edge), and the grant trace and four-state check have run on the synthesized netlist only.
- Reset recovery to u_packer at -0.062 ns: repair built the reset net as a chain of about 33 buffers.
- Core clock insertion delay 4.73 ns against 3.8 ns and skew 0.89 ns against 0.6 ns at ss. The trunk needs faster stages, and the tree must account for the clock gates.
- The 1.5 ns first-grant reserve at the address registers of banks 3 to 7. The window start must be registered in the RTL.
- Revision B's physical ECO, its sign-off configuration and its hand-off views.
- RTL freeze, which waits for the two RTL changes above.

Weaknesses found and not yet answered:

- Two mutants survive the bench: the reset of `u_scheduler.older_pair` and of `u_fht.oldest_valid`. Both registers are rewritten before any use after reset, so no test at the ports can see them; this rests on reading the RTL, not on a proof.
- The scheduler proof uses three linked k-induction tasks. One induction over the whole design also passed, in 30 to 49 minutes, and is not run in CI. Revision B's grants task closes only with Z3.
- The sign-off bench checks scheduler timing only through dropped words; the grant trace covers it exactly, on the RTL only so far.
- CI takes about 30 minutes, over the aim of 20, mostly for synthesis and placement of the full design.
