#!/usr/bin/env python3
"""Prove a netlist of chip_eq equal to a reference at every register and output.

The reference (gold) is a gate-level netlist (--gold-netlist) or the RTL
(--gold-rtl, a folder of .sv files). The netlist under proof (--gate) is a
netlist written by OpenROAD or Yosys. Both sides are read by Yosys with the
sky130_fd_sc_hd functional models, with the user-defined primitives replaced by
eco/revision_b/lec_cells.v, and flattened. The RTL is first elaborated by
yosys-slang and lowered by Yosys' generic synthesis (no ABC, no Liberty logic),
its registers named from the wires they drive and mapped onto library flops, by
the steps of the flow's synthesis script before its ABC mapping.

Compare points (key points) are the pins of every register (D, CLK and the
asynchronous RESET or SET), the inputs of every SRAM macro (black boxes) and
every primary output. Register outputs and SRAM outputs are cut points, shared
by both sides after the registers and macros are matched by name. scan_en and
test_mode are held at 0 on both sides; scan_in is left free, and scan_out,
which the flow rewires to the end of each chain, is not compared. Each compare
point becomes one output of a combinational miter, which ABC proves constant 0.

A point that differs, a point left undecided, a register or macro found on one
side only, and a run past the time limit each make the proof fail. The script
writes points.txt (every compare point and its result), report.txt (a summary)
and, for failing points, ABC's counterexamples in cex.txt, into --out, prints
the summary and exits 0 only when every compare point is proved equal.
"""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
SRAM_CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TOP = "chip_eq"
HELD = {"scan_en": 0, "test_mode": 0}
# Scan ports, which the flow stitches after synthesis: inputs left free, outputs not compared
INSERTED = re.compile(r"^scan_(in|out)$")
FLOP_UDP = "sky130_fd_sc_hd__udp_dff"
# Cells whose model holds a latch, and which may be read with it transparent
CLOCK_GATES = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")


def read_cells(again=False):
    """Yosys commands that load the cell models and the primitive stand-ins."""
    return [
        f"read_verilog {'-overwrite ' if again else ''}-DFUNCTIONAL -DUNIT_DELAY= {CELLS}",
        f"read_verilog -overwrite {HERE}/lec_cells.v",
        f"read_verilog {'-overwrite ' if again else ''}-lib {SRAM}",
    ]


def expose_points(name):
    """Yosys commands that turn registers and macros into ports, then write the side."""
    return [
        f"hierarchy -check -top {TOP}",
        # The flow's synthesis keeps its modules apart; the proof flattens them all
        "setattr -mod -unset keep_hierarchy",
        "flatten",
        # Nothing but Yosys gates, flop primitives and macros may be left
        f"select -assert-none {TOP}/c:* {TOP}/t:$* {TOP}/t:{FLOP_UDP}* {TOP}/t:{SRAM_CELL} %u %u %d",
        f"expose -evert {TOP}/t:{FLOP_UDP}* {TOP}/t:{SRAM_CELL}",
        "setattr -unset src",
        "opt_clean -purge",
        f"rename {TOP} {name}",
        f"tee -q -o {name}.ports dump {name}/i:* {name}/o:*",
        f"write_rtlil {name}.il",
    ]


def netlist_script(name, netlist):
    return read_cells() + [f"read_verilog {netlist}"] + expose_points(name)


def rtl_script(name, rtl_dir):
    sources = sorted(os.path.join(rtl_dir, f) for f in os.listdir(rtl_dir) if f.endswith(".sv"))
    if not sources:
        raise SystemExit(f"prove: no .sv file in {rtl_dir}")
    kogge_stone = f"{FLOW_HOME}/platforms/common/lcu_kogge_stone.v"
    return read_cells() + [
        # The flow's synthesis steps (its synth.tcl with SYNTH_HIERARCHICAL=1 and SYNTH_ARGS=-noabc),
        # up to its technology mapping, so that registers take the names the flow gives them
        f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {TOP} " + " ".join(sources),
        "setattr -unset init",
        f"hierarchy -check -top {TOP}",
        # as its canonicalize step
        "opt_clean -purge",
        "synth -run :fine",
        "keep_hierarchy",
        f"synth -flatten -run coarse:fine -noabc -extra-map {kogge_stone}",
        f"synth -top {TOP} -run fine: -noabc -extra-map {kogge_stone}",
        "chformal -remove",
        "delete t:$print",
        # Name each register after the wire it drives, as the flow's synthesis does
        "rename -wire",
        "opt -purge",
        f"dfflibmap -liberty {LIBERTY} -dont_use *lpflow*",
        "opt",
        "setundef -zero",
        # Models of the mapped flops, read again since synthesis dropped unused modules
        # (their include guards stay defined from the first read until reset)
        "verilog_defines -reset",
    ] + read_cells(again=True) + expose_points(name)


def check_latch_cells(netlist):
    """Stop on a latch cell other than a clock gate, whose latch would be taken as transparent."""
    with open(CELLS) as models:
        text = models.read()
    latched = set()
    for match in re.finditer(r"^module (\S+) \((.*?)^endmodule", text, re.S | re.M):
        if "udp_dlatch" in match.group(2):
            latched.add(match.group(1))
    with open(netlist) as source:
        used = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", source.read(), re.M))
    bad = sorted(cell for cell in used & latched if not CLOCK_GATES.match(cell))
    if bad:
        raise SystemExit(f"prove: latch cells other than clock gates in {netlist}: {' '.join(bad)}")


def run_yosys(script_lines, work, name, plugin=False):
    script = os.path.join(work, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(script_lines) + "\n")
    command = ["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"]
    if plugin:
        command[1:1] = ["-m", "slang"]
    return subprocess.Popen(command, cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)


def wait(process, name, work, deadline):
    try:
        status = process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise Failure(f"{name} ran past the time limit")
    if status != 0:
        log = os.path.join(work, f"{name}.log")
        tail = ""
        if os.path.exists(log):
            with open(log) as handle:
                tail = "".join(line for line in handle.readlines()[-200:] if "ERROR" in line)
        raise Failure(f"{name} failed (exit {status}), log {log}\n{tail}")


class Failure(Exception):
    pass


def read_ports(path):
    """Ports of a side: name -> (direction, width)."""
    ports = {}
    pattern = re.compile(r"^\s*wire (?:width (\d+) )?(?:offset -?\d+ )?(?:upto )?(input|output) \d+ (\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(3)
                if name.startswith("\\"):
                    name = name[1:]
                ports[name] = (match.group(2), int(match.group(1) or 1))
    return ports


FLOP_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(instance):
    """The register of a cell instance path, the same on every side."""
    return FLOP_TYPE.sub("", instance.replace("/", "."))


def classify(ports):
    """Split a side's ports into primary ports, register pins and macro pins."""
    primary = {}
    registers = defaultdict(dict)
    macros = defaultdict(dict)
    for name, (direction, width) in ports.items():
        if "." not in name or name.startswith("$"):
            primary[name] = (direction, width)
            continue
        head, pin = name.rsplit(".", 1)
        if re.search(r"\.dff\d+$", head):
            # Cell instance, then the flop primitive inside its model
            cell, primitive = head.rsplit(".", 1)
            registers[register_key(cell)][pin] = (name, direction, width, primitive)
        else:
            macros[head.replace("/", ".")][pin] = (name, direction, width, None)
    return primary, registers, macros


def esc(name):
    return "\\" + name + " "


def build_miter(gold, gate, work):
    """Write miter.v and return its compare points and the mapping findings."""
    gold_primary, gold_registers, gold_macros = classify(gold)
    gate_primary, gate_registers, gate_macros = classify(gate)
    findings = []
    inputs = []
    points = []
    connect_gold = []
    connect_gate = []
    wires = []

    def fresh(prefix, width):
        wire = f"{prefix}_{len(wires)}"
        wires.append((wire, width))
        return wire

    # Primary ports
    for name in sorted(set(gold_primary) | set(gate_primary)):
        in_gold = gold_primary.get(name)
        in_gate = gate_primary.get(name)
        if in_gold and in_gate and in_gold != in_gate:
            findings.append(f"port {name}: {in_gold} in gold, {in_gate} in gate")
            continue
        direction, width = in_gold or in_gate
        if direction == "input":
            if name in HELD:
                source = f"{width}'d{HELD[name]}"
            else:
                source = fresh("in", width)
                inputs.append((source, width, name))
            if in_gold:
                connect_gold.append((name, source))
            elif not INSERTED.match(name):
                findings.append(f"input {name} only in gate")
            if in_gate:
                connect_gate.append((name, source))
            elif not INSERTED.match(name):
                findings.append(f"input {name} only in gold")
        else:
            if INSERTED.match(name):
                # scan_out is 0 in the RTL and the last flop of a chain once the flow stitches it
                findings.append(f"note: output {name} is a scan port, not compared")
                wire = fresh("g" if in_gold else "h", width)
                if in_gold:
                    connect_gold.append((name, wire))
                if in_gate:
                    connect_gate.append((name, fresh("h", width)))
            elif in_gold and in_gate:
                gold_wire = fresh("g", width)
                gate_wire = fresh("h", width)
                connect_gold.append((name, gold_wire))
                connect_gate.append((name, gate_wire))
                for bit in range(width):
                    label = f"output {name}" + (f"[{bit}]" if width > 1 else "")
                    points.append((label, f"{gold_wire}[{bit}]", f"{gate_wire}[{bit}]"))
            else:
                findings.append(f"output {name} only in {'gold' if in_gold else 'gate'}")

    # Registers and macros, matched by name
    for kind, gold_side, gate_side in (("register", gold_registers, gate_registers),
                                       ("macro", gold_macros, gate_macros)):
        for key in sorted(set(gold_side) | set(gate_side)):
            gold_pins = gold_side.get(key)
            gate_pins = gate_side.get(key)
            if gold_pins is None or gate_pins is None:
                findings.append(f"{kind} {key} only in {'gold' if gold_pins else 'gate'}")
                for pins in (gold_pins, gate_pins):
                    for name, direction, width, _ in (pins or {}).values():
                        if direction == "input":
                            source = fresh("free", width)
                            inputs.append((source, width, name))
                            (connect_gold if pins is gold_pins else connect_gate).append((name, source))
                continue
            gold_shape = {pin: (d, w) for pin, (_, d, w, _) in gold_pins.items()}
            gate_shape = {pin: (d, w) for pin, (_, d, w, _) in gate_pins.items()}
            if gold_shape != gate_shape:
                findings.append(f"{kind} {key}: pins {sorted(gold_shape)} in gold, {sorted(gate_shape)} in gate")
            for pin in sorted(set(gold_pins) | set(gate_pins)):
                for side, pins, connect in (("gold", gold_pins, connect_gold), ("gate", gate_pins, connect_gate)):
                    if pin not in pins:
                        continue
                    name, direction, width, _ = pins[pin]
                    if direction == "input":
                        continue
                    wire = fresh("g" if side == "gold" else "h", width)
                    connect.append((name, wire))
                    pins[pin] = (name, direction, width, wire)
                if pin in gold_pins and pin in gate_pins:
                    name, direction, width, gold_wire = gold_pins[pin]
                    gate_wire = gate_pins[pin][3]
                    if direction == "input":
                        # A cut point: one free value for both sides
                        source = fresh("cut", width)
                        inputs.append((source, width, f"{key}.{pin}"))
                        connect_gold.append((name, source))
                        connect_gate.append((gate_pins[pin][0], source))
                    elif gate_pins[pin][1] == direction and gate_pins[pin][2] == width:
                        for bit in range(width):
                            label = f"{kind} {key} {pin}" + (f"[{bit}]" if width > 1 else "")
                            points.append((label, f"{gold_wire}[{bit}]", f"{gate_wire}[{bit}]"))

    with open(os.path.join(work, "miter.v"), "w") as out:
        out.write("// Written by eco/revision_b/prove.py\n")
        out.write(f"module miter (\n")
        for source, width, _ in inputs:
            out.write(f"    input [{width - 1}:0] {source},\n")
        out.write(f"    output [{len(points) - 1}:0] differ\n);\n")
        for wire, width in wires:
            if not wire.startswith(("in_", "cut_", "free_")):
                out.write(f"    wire [{width - 1}:0] {wire};\n")
        for module, connect in (("gold", connect_gold), ("gate", connect_gate)):
            out.write(f"    {module} u_{module} (\n")
            out.write(",\n".join(f"        .{esc(name)}({source})" for name, source in connect))
            out.write("\n    );\n")
        for index, (_, gold_bit, gate_bit) in enumerate(points):
            out.write(f"    assign differ[{index}] = {gold_bit} ^ {gate_bit};\n")
        out.write("endmodule\n")
    counts = {
        "registers": len(set(gold_registers) & set(gate_registers)),
        "macros": len(set(gold_macros) & set(gate_macros)),
        "outputs": sum(1 for label, _, _ in points if label.startswith("output ")),
    }
    return points, findings, counts


def run_abc(work, conflicts, deadline):
    """Sweep the miter and solve each output; proved outputs become constant 0 in rest.aig."""
    script = (f"&r miter.aig; &st; &fraig -x -C {conflicts}; &sat -a -z -C {conflicts}; "
              f"&w rest.aig; &put; write_cex -n cex.txt")
    command = ["yosys-abc", "-c", script]
    with open(os.path.join(work, "abc.log"), "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
        try:
            status = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise Failure("ABC ran past the time limit")
    if status != 0:
        raise Failure(f"ABC failed (exit {status}), log {work}/abc.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    gold = parser.add_mutually_exclusive_group(required=True)
    gold.add_argument("--gold-netlist", help="reference gate-level netlist")
    gold.add_argument("--gold-rtl", help="folder of the reference RTL (.sv)")
    parser.add_argument("--gate", required=True, help="netlist under proof")
    parser.add_argument("--out", required=True, help="work and report folder")
    parser.add_argument("--conflicts", type=int, default=100000, help="SAT conflict limit per point")
    parser.add_argument("--timeout", type=int, default=2400, help="time limit of the whole proof, s")
    args = parser.parse_args()

    start = time.time()
    deadline = start + args.timeout
    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    for stale in ("report.txt", "points.txt", "cex.txt", "rest.aig", "miter.aig", "PASS", "FAIL"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    gold_name = "RTL " + args.gold_rtl if args.gold_rtl else args.gold_netlist
    summary = [f"gold: {gold_name}", f"gate: {args.gate}",
               f"held: {', '.join(f'{k}={v}' for k, v in HELD.items())}"]
    status = 1
    try:
        check_latch_cells(args.gate)
        if args.gold_netlist:
            check_latch_cells(args.gold_netlist)
            gold_process = run_yosys(netlist_script("gold", os.path.abspath(args.gold_netlist)), work, "gold")
        else:
            gold_process = run_yosys(rtl_script("gold", os.path.abspath(args.gold_rtl)), work, "gold", plugin=True)
        gate_process = run_yosys(netlist_script("gate", os.path.abspath(args.gate)), work, "gate")
        wait(gold_process, "gold", work, deadline)
        wait(gate_process, "gate", work, deadline)
        summary.append(f"read both sides in {time.time() - start:.0f} s")

        points, findings, counts = build_miter(read_ports(f"{work}/gold.ports"), read_ports(f"{work}/gate.ports"), work)
        summary.append(f"matched {counts['registers']} registers, {counts['macros']} macros, "
                       f"{counts['outputs']} output bits; {len(points)} compare points")
        errors = [f for f in findings if not f.startswith("note:")]
        summary += findings

        miter = run_yosys([
            "read_rtlil gold.il", "read_rtlil gate.il", "read_verilog miter.v",
            "hierarchy -check -top miter", "flatten", "opt_clean -purge", "techmap", "opt -fast",
            "aigmap", "opt_clean -purge", "write_aiger -map miter.map miter.aig",
        ], work, "miter")
        wait(miter, "miter", work, deadline)
        abc_start = time.time()
        run_abc(work, args.conflicts, deadline)
        summary.append(f"ABC took {time.time() - abc_start:.0f} s")

        results = read_results(work, len(points))
        differ = [i for i, r in enumerate(results) if r == "differs"]
        undecided = [i for i, r in enumerate(results) if r == "undecided"]
        with open(os.path.join(work, "points.txt"), "w") as out:
            for (label, _, _), result in zip(points, results):
                out.write(f"{result} {label}\n")
        summary.append(f"{len(points) - len(differ) - len(undecided)} equal, {len(differ)} differ, "
                       f"{len(undecided)} undecided")
        for index in (differ + undecided)[:40]:
            summary.append(f"  {results[index]} {points[index][0]}")
        if len(differ) + len(undecided) > 40:
            summary.append(f"  ... {len(differ) + len(undecided) - 40} more in points.txt")
        if errors:
            summary.append(f"FAIL: {len(errors)} mapping findings (unmatched or mismatched key points)")
        elif differ or undecided:
            summary.append("FAIL: not every compare point is proved equal")
        else:
            summary.append("PASS: every compare point is proved equal")
            status = 0
    except Failure as failure:
        summary.append(f"FAIL: {failure}")
    summary.append(f"took {time.time() - start:.0f} s")
    with open(os.path.join(work, "report.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    open(os.path.join(work, "PASS" if status == 0 else "FAIL"), "w").close()
    print("\n".join(f"prove: {line}" for line in summary))
    return status


def read_results(work, count):
    """Result of each miter output from the miter, ABC's leftover miter and its counterexamples."""
    # AIGER output index -> compare point. write_aiger leaves constant outputs out of its map.
    output_bit = {}
    with open(os.path.join(work, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "output" and fields[3] == "differ":
                output_bit[int(fields[1])] = int(fields[2])
    original = read_aiger_outputs(os.path.join(work, "miter.aig"))
    left = read_aiger_outputs(os.path.join(work, "rest.aig"))
    if len(original) != count or len(left) != count:
        raise Failure(f"the miter has {len(original)} outputs and ABC left {len(left)}, for {count} compare points")
    unmapped_bits = sorted(set(range(count)) - set(output_bit.values()))
    unmapped = [index for index in range(count) if index not in output_bit]
    if len(unmapped) != len(unmapped_bits):
        raise Failure("the miter's map does not match its outputs")
    failing = set()
    cex = os.path.join(work, "cex.txt")
    if os.path.exists(cex):
        failing = read_cex_outputs(cex)
    results = ["equal"] * count
    for index, literal in enumerate(left):
        if literal == 0:
            continue
        result = "differs" if index in failing or original[index] == 1 else "undecided"
        if index in output_bit:
            results[output_bit[index]] = result
        else:
            # A constant output off the map: the bits off the map cannot be told apart, so all fail
            for bit in unmapped_bits:
                results[bit] = result
    return results


def read_aiger_outputs(path):
    """Output literals of a binary AIGER file (0 is constant false, 1 constant true)."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            raise Failure(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        literals = []
        for _ in range(latches):
            handle.readline()
        for _ in range(outputs):
            literals.append(int(handle.readline().split()[0]))
    return literals


def read_cex_outputs(path):
    """Outputs with a counterexample in ABC's write_cex -n file."""
    failing = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("# FALSIFYING OUTPUTS:"):
                failing.update(int(n) for n in re.findall(r"po(\d+)", line))
    return failing


if __name__ == "__main__":
    sys.exit(main())
