# chip_eq

chip_eq is a four-carrier HSPA+ chip equalizer and despreader for a drive-test receiver. Each carrier arrives at two samples per chip and passes a 32-tap fractionally spaced equalizer, a descrambler with its own Gold-code generator and a 16-point fast Hadamard transform that yields the 15 SF16 data codes. Eight sky130 SRAM banks hold 512 chips of every carrier, and a single-cycle bank scheduler grants two reads per cycle to a shared array of eight complex MAC lanes. The block runs at 76.8 MHz in sky130hd and is implemented flat as one level.

![Routed chip_eq](runs/layout_final.png)

The picture is the routed design of run flow-12 (runs/flow-12.rst): banks 0 to 3 in the south row, banks 4 to 7 in the north row, and the logic in the central channel between them.

## Status

The base revision is **signed off**: run flow-12 (runs/flow-12.rst), `make -j 3 signoff` from an empty build folder on a new machine, its stage inputs those of `dcd47fd`, gave SIGNOFF PASS for chip_eq with 29 checks passed (setup +0.401 ns at ss, hold +0.002 ns at ff, clock pins at most 140.66 ps at tt, drc, lvs, antenna and record among them), on its second sign-off run at `e9dafe4` (the first failed only because the pending row of the clocks check was still listed). The project's clock check passes on the final database (3.708 ns of insertion and 0.545 ns of skew at ss). Revision B is **not signed off**: its proved 73-cell edit was placed and routed on flow-12's base, but the layout stopped in its antenna pass, so it has no final database or sign-off run, and there is no release yet. `make own_checks` did not run on flow-12, since it waits for revision B's layout; on the base's final database the clock check, scan shift through every chain, the four-state simulation and the floorplan check were run by hand and pass (runs/flow-12.rst), and the grant trace of the final netlist had not ended when this was written. The trunk-wire comparison fails (signoff/pending, clock_wires_held), since the ECO rounds route the trunk and hub nets again. These figures are from commit `e9dafe4` and later document commits. The figures below come from the run named in each row; every figure that involves the SRAM rests on its typical-only Liberty, so it is an estimate. The design is flat, so the sign-off command's timing is already flat timing.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.0208 ns | WNS +0.401 ns in sign-off's slack check (func); +0.429 ns in the finish stage, extracted | flow-12 |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | no negative slack | WNS +0.002 ns in sign-off's slack check (func and shift), on four transform registers behind the clone that clock_fix moved (+0.080 ns before that stage) | flow-12 |
| AXI4-Lite clock, related to the core clock | 26.0416 ns | timed with the core clock in the same run | flow-12 |
| Scan shift on both clock ports | 50 ns | timed in shift mode in the same run, slack check passed | flow-12 |
| Throughput, bench_chip_cycles | at most 20 cycles per chip | 20.00 | sign-off bench, run workload |
| Latency, uncontended at DELAY 0 | at most 15 cycles | 14 cycles for every chip | tests/latency |
| Core clock insertion delay | at most 3.8 ns | 3.708 ns at ss, 1.376 ns at ff on the final database (tests/clock); the ECO's database read 4.599 ns before clock_fix routed 13 detoured pad nets again | flow-12 |
| Core clock skew | at most 0.6 ns | 0.545 ns at ss, 0.179 ns at ff on the final database (tests/clock); sign-off's clocks check reads 0.519 ns | flow-12 |
| Clock pin slew (sign-off's clocks check) | at most 150 ps at tt | 140.66 ps at worst on 11,270 register clock pins, in func and shift (flow-10: 150.95 ps) | flow-12 |
| First-grant reserve | 1.5 ns on every first-grant path | 1.601 ns at worst (through oldest[0]; 2.082, 1.712 and 1.632 ns through the other three), extracted, finish stage | flow-12 |
| Outline | 4:3 at 45% starting utilization, fixed at RTL freeze | 2621.68 x 1966.26 µm, set as fixed in the floorplan; 44.69% at the first placement | flow-9, flow-10 |
| Pin sides | samples west, symbols east, clock and control south-west | as specified, held by tests/floorplan, which passes on a placement that repeats cell for cell | flow-9 |
| Signal and power layers | signals met1 to met4, power met4 and met5 | set in the flow and held by tests/floorplan; global route on met1 to met4 with no overflow | flow-5 |
| Static IR drop | at most 3% per rail, 5 mW per macro | 0.039% (0.707 mV) worst rail in sign-off's ir check | flow-12 |
| Cells | about 38,000 planned, at most 114,000 synthesized | 95,773 synthesized | flow-8, flow-10 |

RTL freeze is declared at commit `2bc0997`. From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit; the one such change so far is `4956631` (the crossings check of the full sign-off run), which moved the 45% outline by 0.04 µm, so the outline is fixed again at that RTL. Revision B, the functional ECO, is a patch in `eco/revision_b/` applied to a copy, and a script on the routed base layout.

What is closed and what is open is listed in [Closed and open](#closed-and-open).

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SBY with Yices and Z3, KLayout, Magic and Netgen, Python 3 with docutils, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make test` | What CI runs: lint, documents, model self-test and cases, the ECO's report readers on known and bad reports, the sign-off bench with coverage and mutants, the scheduler proof, the grant-trace, latency and reset tests, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair, with the placed timing report, the clock estimate, the layout picture and a checksum of the placed cells |
| `make finish` | The clock trunk and trees, the first global route with the clock leaves balanced again on it, the repair on the global routes, detailed routing, the timing and antenna ECO on the routed database (up to five rounds, each in its own session: diodes, extraction, slew, capacitance, sizing for the first-grant reserve and setup, hold buffers, routing of the changed nets, extraction; the third and later buffer SRAM pins, size drivers on the extracted routes and place diodes by script), the clock pin repair on the routed database (clock_fix: a driver with a register clock pin over 0.140 ns at tt moves to its registers' centre, and detoured clock nets of two or three pins are routed again inside their pins' box), fill and the GDS (flow/backend.mk); each stage saves its database and reruns only when its inputs' content changes |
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

- The base revision signed off: SIGNOFF PASS for chip_eq on flow-12's GDS (29 checks passed), `make -j 3 signoff` from an empty build folder on a new machine (runs/flow-12.rst).
- Clock pin slew at tt: 140.66 ps at worst in sign-off on flow-12, after the clock_fix stage moved the one gate clone that stood 122 um from its registers (flow-10: 150.95 ps).
- The clock tree targets of the project's own check: 3.708 ns of insertion and 0.545 ns of skew at ss on flow-12's final database, after the clock_fix stage routed again 13 pad nets whose guides reached up to 93 um beyond their pins (4.599 and 1.435 ns on the ECO's database).
- The full design at eight lanes, at its planned size, in SystemVerilog (`rtl/`), lint-clean (`make lint`), frozen at commit `2bc0997` with one later change for a sign-off finding (`4956631`).
- The specification, the interface and the design review (`doc/`), with the six cases of a second review (DR-13 to DR-18) and their tests.
- The reference model, cycle-exact for the scheduler and bit-exact for the data path, with its self-test of the Gold code against TS 25.213 section 5.2.2 (`make model`).
- The sign-off bench, 12 runs and a grant-trace extra bench: bench 16 of 16, coverage and mutants pass in flow-6's and flow-8's full runs (100% of lines and branches; 29 of 30 and 19 of 20 mutants caught). It runs in CI.
- The scheduler proved equal to a direct form of its rule for all inputs at 16 pending chips (`make formal`).
- The grant trace of the RTL equal to the model's on the sustained, burst, drop and pair_retire workloads, and every equalized chip's cycle and value (`make trace`, `make latency`).
- Writes applied exactly once across lite and core resets of 0.6 to 130 ns at every phase (`make resets`, on `4956631`).
- `make -j 3 signoff` from a clean clone runs every stage to GDS, both sign-off runs and the own checks: flow-6 (at `4e7b9eb`, stages to routing shared with flow-5), flow-8 (at `6eab3b8`, from an empty build folder) and flow-10 (from an empty build folder, brought forward between stages to `659b309`). Each full run completed in both modes at every corner, with every miss listed (runs/flow-6.rst, runs/flow-8.rst, runs/flow-10.rst).
- On flow-10's GDS: drc (the kit's deck, no marker), lvs, routing, antenna, electrical, slack (setup +0.403 ns, hold +0.080 ns), parasitics, crossings, ir, power, structure, equiv, rtl, gatesim and the rest of the full run pass, all but clocks (0.95 ps over on 4 pins) and record (renewed from this run).
- The ECO stage's closing rounds by make: on flow-10 they converged after five rounds with no net over the antenna ratio, no open net, no slew or capacitance miss on the flow's extraction, no router marker and every first-grant path at 1.582 ns or more (flow-8: four rounds, 1.648 ns).
- Electrical on flow-8: the closing rounds buffered 22 SRAM outputs that were over 90% of their capacitance limit (`6eab3b8`, after flow-7's one miss at 28.08 fF), and sign-off's electrical check passes.
- The 1.5 ns first-grant reserve: 1.582 ns at worst in flow-10's finish stage (flow-8: 1.648 ns, flow-7: 1.458 ns).
- The hand-off views (`make handoff`) of flow-10: GDS, abstract LEF, Liberty at ss and ff, netlist, SPEF, SDC, pin order, the grant-trace comparison, and a read-back in OpenSTA (setup +0.399 ns, hold +0.058 ns, against sign-off's +0.403 and +0.080 ns).
- Own checks on flow-10 (`make own_checks`): scan shift through all chains, the four-state simulation, the grant traces of the synthesized and final netlists, the floorplan check and revision B's patch tests pass; the clock check (4.603 ns, 1.440 ns) and the trunk-wire comparison (72 of 138 changed) fail.
- The floorplan, placement and scan chains held to their targets, the outline to the one fixed at RTL freeze, which the floorplan now sets directly (`tests/floorplan`, all met on flow-9's placement and on CI's, with the scheduler's middle cell in its thinned area).
- A placement that repeats: three placements of one netlist (flow-9, its repeat under `env -i` as CI runs, and flow-10) gave the same checksum over 141,046 placed cells (`make place_checksum`, runs/flow-9.rst, runs/flow-10.rst). Cells had been placed in the order of their database handles, which follow memory addresses.
- The constraints' early sign-off (`make early`) passes lock, sdc, exceptions, constrained and placement.
- The report readers fail when they cannot read: global-route overflow is read from the router's own table in the global stage and the ECO rounds (the incremental route writes no report file, so flow-8's rounds read 0 where the router warned of congestion), the antenna reader is held to check_antennas's count, and the scan check fails on a step without its summary (`make eco_readers`, in `make test`, with eleven bad inputs).
- Revision B's netlist edit is made apart from layout and proved before it: `make eco_proof` finds 24,477 compare points equal against revision B's synthesized netlist and its patched RTL on flow-8's base, and fails on an edit with anchor_first's polarity swapped (runs/revision_b_edit.rst, which also gives why flow-8's 9-cell edit changed 913 registers).
- Hand-off views with constraints that stand on their own and are read back in OpenSTA (on flow-8's views: setup +0.102 ns at ss and hold +0.044 ns at ff in the functional mode, against sign-off's +0.151 and +0.062 ns; the difference is listed below), the grant-trace comparison of the RTL, synthesized and final netlists on four workloads, and integration notes (doc/integration.rst).
- CI (`.ci/run`, which runs `make test`) passed at commit `42654db` in a fresh clone with an empty HOME and no other environment (and before at `8db24b5`, `659b309`, `bde4dfe` and `8169779`); the later commits change run records and documents only.
- The ECO rounds leave no net open: they route the clock trunk and hub nets again in every round, since the incremental detailed router rips them up wherever it works (flow-10's five rounds: 0 open nets, 0 router markers).

Open, each listed in `signoff/pending` with its figure where it is a sign-off item:

- The clock trunk and hub wires held through the ECO: the incremental detailed router rips up nets in its search and repair, the hub nets among them, whatever is done to their guides (flow-9's first round: 55 open, 71 of 138 held nets changed). Three ways of holding them were tried, FIXED wires and dont_touch, and special wires in a scratch session or in the database; the last two held the clock wires but left 7 to 135 router violations at terminals (runs/flow-10.rst, signoff/pending). The ECO rounds and the clock_fix stage route them again, so compare_wires fails.
- Revision B: its patch, proofs and bench pass on the RTL, and `make eco_proof` proves the 73-cell edit on flow-12's final base before layout. On flow-12 it was laid out with 73 cells added, none resized or moved, and 0 router violations, but its antenna pass (3 nets over the ratio) stopped in its second detailed route with DRT-0352, since the incremental global route had marked its guides congested. Revision B therefore has no final database on flow-12, and its sign-off, `make eco_handoff` and the own checks on its netlist did not run (runs/flow-12.rst, section Revision B). There is no release and no v1.0 tag.

Weaknesses found and not yet answered:

- Sign-off holds the SRAM address and mask pins to the constraints' 1.5 ns slew limit, while the flow holds them to the view's 0.5 ns default. The view's timing tables end at 0.04 ns, so every SRAM figure at those pins is extrapolated either way.
- The ECO's first two rounds repair slew, capacitance and setup on wire-load estimates of the nets they change (EST-0027): flow-6's second round ended at -0.043 ns and 213 slew pins once extracted. The closing rounds size and buffer on the extracted routes, but their setup repair still sees changed nets through estimates.
- The closing rounds put a buffer at every SRAM input whose net carried more than 8 diodes or was over the ratio (46 in flow-7, 47 in flow-8); the limit of 8 is taken from flow-5's figures, not derived.
- `repair_antennas` stopped with SIGSEGV on flow-7's third-round database; the closing rounds place diodes by their own script, one per input over the ratio, and rely on the next round's check.
- Mutants 21 and 91 (no reset on `u_scheduler.older_pair` and `u_fht.oldest_valid`) survive the bench and are proved by `tclsh tests/formal/run_no_reset.tcl` to change no output. The proof takes about 11 minutes and is not run in CI. The proved copy holds the register during reset, where the mutant keeps clocking it.
- The trace extra bench reads the bank pins through a probe bound to the SRAM module, not only at the ports.
- After two drops with a frame marker between them, a carrier's symbols after the second gap are sent one chip off until the next frame start (doc/interface.rst, Pending limit). Only traffic far outside the input contract does this.
- The scheduler proof takes about 11 minutes on two cores. Revision B's grants task closes only with Z3.
- Revision B's cell count in `eco/revision_b/run.sh` compares two whole syntheses, so it says little about the size of the change. The proved edit adds 73 cells and removes three.
- Under revision B the burst run passes with either grant rule in the reference: its checks do not see the rule at the outputs. In the bench only contention's drop count and symbol compare tell the two rules apart; `eco/revision_b/run.sh` also compares grant traces.
- Two sign-off runs, an ECO round and the kit's decks side by side ran the 47 GB machine out of memory (flow-6); `make -j 3 signoff` runs the two sign-off runs side by side. In flow-8 the two sign-off runs, the own checks and one more finish stage reached 40 GB, and the extra stage was stopped.
- The ECO rounds read clock pins only against the constraints' 0.5 ns clock slew limit at ss and ff; the 150 ps limit at tt is measured by the tree stage on placement parasitics and by the clock_fix stage on the routed design. flow/scripts/clock_slew.tcl, the tree stage's check, reads a routed database without applying its extraction (the timer sees it only once read back as SPEF); the flow runs it only on the unrouted tree database.
- The clock_fix stage moved one clone 56 um toward its registers and does not repair hold after it: those four registers hold +0.002 ns at ff in sign-off, the design's worst hold slack.
- The hub nets to the farthest taps slew up to 0.5 ns at ss on placement parasitics, over the tree's 0.2 ns limit; a relay to each tap met it but added 0.2 ns to the latest leaves (doc/plan.rst, Clock tree).
- The hand-off constraints name the port-budget registers that a one-corner session chooses, where sign-off, with its three corners, chose others; on flow-10's views the read-back slack is 4 ps (setup) and 22 ps (hold) below sign-off's (flow-8: 49 and 18 ps).
- The balance stage after the first global route added 1,218 pads, of which the ECO's balance took 478 off again; on flow-10 it did not bring the routed skew down (0.658 ns against flow-9's 0.684 ns).
- Each ECO round met pins of unchanged reset-tree loads without an access point (DRT-1231) and ran again in a new session, about ten minutes each time; the cause at the pin was not found.
