# chip_eq

chip_eq is a four-carrier HSPA+ chip equalizer and despreader for a drive-test receiver. Each carrier arrives at two samples per chip and passes a 32-tap fractionally spaced equalizer, a descrambler with its own Gold-code generator and a 16-point fast Hadamard transform that yields the 15 SF16 data codes. Eight sky130 SRAM banks hold 512 chips of every carrier, and a single-cycle bank scheduler grants two reads per cycle to a shared array of eight complex MAC lanes. The block runs at 76.8 MHz in sky130hd and is implemented flat as one level.

![Placed chip_eq](runs/layout_place.png)

The picture is the placed design of run `place-1` (runs/place-1.rst): banks 0 to 3 in the south row, banks 4 to 7 in the north row, and the logic in the central channel between them.

## Status

This repository is **not signed off**. The figures below come from commit `FIGURE_COMMIT` and the runs named beside them.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at ss 1.60 V 100 C with 5% OCV | 13.0208 ns | SETUP_FIGURE | RUN |
| Hold at ff 1.95 V -40 C | 0 ns or more | HOLD_FIGURE | RUN |
| AXI4-Lite clock | 26.0416 ns, related | timed with the core clock | RUN |
| Scan shift | 50 ns | SHIFT_FIGURE | RUN |
| Throughput (bench_chip_cycles) | at most 20 cycles per chip | 20.00 | bench run workload |
| Latency, uncontended at DELAY 0 | at most 15 cycles | 14 cycles | tests/latency |
| Core clock insertion delay | at most 3.8 ns | INSERTION_FIGURE | RUN |
| Core clock skew | at most 0.6 ns | SKEW_FIGURE | RUN |
| Outline | 4:3 at 45% starting utilization | 2599.00 x 1949.25 um, 44.98% | place-1 |
| Pin sides | samples west, symbols east, clock and control south-west | as specified | tests/floorplan |
| Signal layers | met1 to met4 | ROUTE_LAYERS | RUN |
| Static IR drop | at most 3% per rail | IR_FIGURE | RUN |
| Cells | about 38,000 planned | 37,701 with the stock synthesis script, 89,713 with the delay script used | synthesis-1 |

What is closed and what is open is listed in [Closed and open](#closed-and-open).

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, SBY with Yices and Z3, KLayout, Magic and Netgen, Python 3 with docutils, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make test` | What CI runs: lint, documents, model self-test and cases, the sign-off bench with coverage and mutants, the scheduler proof, the grant-trace and latency tests, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair, with the placed timing report, the trunk estimate and the layout picture |
| `make finish` | The clock trunk and trees, routing, fill and the GDS (flow/backend.mk) |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off run and the project's own netlist checks |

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

CLOSED_OPEN
