#!/usr/bin/env python3
"""Plan revision B's netlist edit on the base netlist.

eco/revision_b/edit.tcl writes the base netlist and runs this script, then carries
out the plan.tcl it writes. The plan puts revision B's grants on the base netlist:

1. Rectification points. The netlist is simulated on random register values
   (bit-parallel, scan_en and test_mode at 0), and the rule's first_grant[k][h]
   and grant[k][h] are computed on the same values. A net whose values equal one
   of them, or its inverse, carries that grant. Its root is a net so found that is
   not a buffer or inverter of another such net nor derived from a net of the same
   grant (such a gate is a grant ANDed with a term that the base grant implies).
   The oldest[k] nets are not used: synthesis builds parts of the first grant and
   its inverse from the two halves of oldest[k] beside the named net, and the
   logic after oldest[k] is only right for values that oldest can take (see
   runs/revision_b_edit.rst).
2. Side gates. A gate that reads every input of a root's driver, beside it, takes
   the grant from those inputs as well. Its function must factor through the
   root's (checked on its truth table); the patch then makes it from the new root.
3. Patch. A Verilog module (patch.v, with eco/revision_b/patch_rule.v) makes each
   root's new value from the register outputs and the root's old value: while
   anchor_first holds, the first grant goes to carrier 0 and the grants are those
   of patch_rule.v; otherwise they are the base grants. Yosys and ABC map it onto
   sky130_fd_sc_hd cells.
   The cell that drives each root takes the drive strength of the root's old
   driver (or the next below it in the library).
4. plan.tcl: cut each root behind its driver, remove each side gate, add the
   patch's cells and nets.

Usage: plan.py --netlist BASE.v --out DIR [--variant VARIANT]

patch (the default) is revision B's edit. anchor_swapped is a wrong edit
(anchor_first inverted) that the proof must reject. Two diagnostics, which the
proof also rejects, show why the roots are the grants: first_grant_only rectifies
the first-grant nets alone and leaves the grants to the base logic after them;
oldest_nets rectifies the nets that carry oldest[k] or its inverse, with their side
gates, as flow-8's edit meant to.
"""

import argparse
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
WIDTH = 8192
MASK = (1 << WIDTH) - 1
HELD = {"scan_en": 0, "test_mode": 0}
SCHED = "u_scheduler/"
COPY = re.compile(r"^sky130_fd_sc_hd__((clk)?inv(lp)?|(clk)?buf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
FLOP_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"plan: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty functions

def read_liberty():
    """Cell -> (output pin -> function, flop?)."""
    with open(LIBERTY) as handle:
        text = handle.read()
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n    cell \("(\w+)"\) \{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        test = body.find("test_cell")
        if test >= 0:
            body = body[:test]
        outputs = {}
        for pin in re.finditer(r'\n        pin \("(\w+)"\) \{(.*?)\n        \}', body, re.S):
            direction = re.search(r'direction : "(\w+)"', pin.group(2))
            function = re.search(r'\bfunction : "([^"]*)"', pin.group(2))
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        sequential = bool(re.search(r"\n        (ff|latch|statetable) \(", body)) or "clock_gating_integrated_cell" in body
        cells[name] = (outputs, sequential)
    return cells


def compile_function(expression):
    """Liberty boolean expression -> function of a pin -> value dict."""
    python = expression.replace("'", "")
    python = re.sub(r"\s*\+\s*", " | ", python)
    python = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", python)
    python = python.replace("!", "~")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", python)
    return eval(f"lambda p, m: ({python}) & m")


# Netlist

def read_netlist(path):
    """Flat Verilog from OpenROAD: instance -> (cell, pin -> net), and assigns."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s,]+)?\s*\)", match.group(3)):
            pins[pin.group(1)] = (pin.group(2) or "").strip().lstrip("\\")
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M):
        assigns[match.group(1).strip().lstrip("\\")] = match.group(2).strip().lstrip("\\")
    return cells, assigns


def random_value(key):
    """Random bits for one source, in eight blocks of 1/16 to 15/16 ones.

    Biased blocks reach states such as a single active carrier or an empty queue, where
    a net that is a grant on uniform values but a grant ANDed with a rare term differs.
    """
    generator = random.Random(hashlib.sha256(key.encode()).hexdigest())
    block = WIDTH // 8
    value = 0
    for index, ones in enumerate((1, 2, 4, 8, 12, 14, 15, 8)):
        a, b, c, d = (generator.getrandbits(block) for _ in range(4))
        word = {1: a & b & c & d, 2: a & b & c, 4: a & b, 8: a, 12: a | b, 14: a | b | c, 15: a | b | c | d}[ones]
        value |= word << (index * block)
    return value


class Netlist:
    def __init__(self, path, liberty):
        self.cells, self.assigns = read_netlist(path)
        self.liberty = liberty
        self.functions = {}
        self.driver = {}
        self.loads = defaultdict(set)
        self.registers = {}
        for name, (cell, pins) in self.cells.items():
            if cell not in liberty:
                continue
            outputs, sequential = liberty[cell]
            if sequential:
                self.registers[name] = (cell, pins)
                continue
            for pin, net in pins.items():
                if pin in outputs:
                    if net:
                        self.driver[net] = (name, pin)
                elif net:
                    self.loads[net].add(name)

    def inputs(self, name):
        cell, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in self.liberty[cell][0] and net}

    def output(self, name):
        cell, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if pin in self.liberty[cell][0]][0]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.liberty[cell][0][pin])
        return self.functions[key]

    def register(self, key):
        """Instance and Q net of a register given by its name without the flop type."""
        for name, (cell, pins) in self.registers.items():
            if FLOP_TYPE.sub("", name) == key:
                if not pins.get("Q"):
                    fail(f"register {name} has no Q net")
                return name, pins["Q"]
        fail(f"no register {key}")

    def simulate(self):
        """Values of every net on random register states, inputs and macro outputs."""
        values = {}
        for name, (cell, pins) in self.registers.items():
            value = random_value("register " + FLOP_TYPE.sub("", name))
            if pins.get("Q"):
                values[pins["Q"]] = value
            if pins.get("Q_N"):
                values[pins["Q_N"]] = MASK ^ value

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in self.assigns:
                    source = self.assigns[current]
                    if source in values:
                        values[current] = values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                if current in ("1'b0", "1'h0"):
                    values[current] = 0
                elif current in ("1'b1", "1'h1"):
                    values[current] = MASK
                elif current in HELD:
                    values[current] = MASK if HELD[current] else 0
                elif current not in self.driver:
                    # Primary inputs, macro outputs and clock-gate outputs
                    values[current] = random_value("source " + current)
                else:
                    name, pin = self.driver[current]
                    pending = [n for n in self.inputs(name).values() if n not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    cell = self.cells[name][0]
                    inputs = {p: values[n] for p, n in self.inputs(name).items()}
                    values[current] = self.function(cell, pin)(inputs, MASK)
                stack.pop()
            return values[net]

        return value


# The rule's grants on the same register values (rtl/bank_scheduler.sv)

def pair_index(first, second):
    return first * (7 - first) // 2 + second - first - 1


def rule_signals(register_value):
    """first_grant and grant of the base rule from register values."""
    def reg(name):
        return register_value(SCHED + name)
    active = [reg(f"active[{k}]") for k in range(4)]
    older_pair = [reg(f"older_pair[{p}]") for p in range(6)]
    step = lambda k, h, b: reg(f"step[{6 * k + 3 * h + b}]")
    cross = lambda low, high, b: reg(f"cross_distance[{3 * (4 * low + high) + b}]")
    request = [[active[k] & (MASK ^ step(k, h, 2)) for h in range(2)] for k in range(4)]
    older = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i + 1, 4):
            older[i][j] = older_pair[pair_index(i, j)]
            older[j][i] = MASK ^ older_pair[pair_index(i, j)]
    oldest = []
    for k in range(4):
        value = active[k]
        for j in range(4):
            if j != k:
                value &= (MASK ^ active[j]) | older[k][j]
        oldest.append(value)
    first = [[oldest[k] & request[k][0], oldest[k] & (MASK ^ request[k][0])] for k in range(4)]
    overlap = [[0] * 4 for _ in range(4)]
    for low in range(4):
        for high in range(4):
            b0, b1, b2 = (cross(low, high, b) for b in range(3))
            overlap[low][high] = (b2 & b1 & b0) | ((MASK ^ b2) & (MASK ^ b1))
    second = [[0, 0] for _ in range(4)]
    for f in range(4):
        eligible = [[request[k][1] & (MASK ^ overlap[f][k]) for k in range(4)],
                    [request[k][0] & (MASK ^ overlap[k][f]) for k in range(4)]]
        for h in range(2):
            for k in range(4):
                pick = eligible[h][k]
                for j in range(4):
                    if j != k:
                        pick &= (MASK ^ eligible[h][j]) | older[k][j]
                second[k][1 - h] |= first[f][h] & pick
    signals = {}
    for k in range(4):
        signals[f"oldest[{k}]"] = oldest[k]
        for h in range(2):
            signals[f"first_grant[{k}][{h}]"] = first[k][h]
            signals[f"grant[{k}][{h}]"] = first[k][h] | second[k][h]
    return signals


# Planning

def find_roots(netlist, value, signals):
    by_value = {}
    for name, signal in signals.items():
        by_value[signal] = (name, 0)
        by_value[MASK ^ signal] = (name, 1)
    carrying = {}
    for net in netlist.driver:
        if net.startswith(SCHED) or "/" not in net:
            found = by_value.get(value(net))
            if found:
                carrying[net] = found
    roots = {}
    for net, (signal, inverse) in carrying.items():
        name, _ = netlist.driver[net]
        sources = list(netlist.inputs(name).values())
        if COPY.match(netlist.cells[name][0]) and any(s in carrying for s in sources):
            continue
        if any(carrying.get(s, ("",))[0] == signal for s in sources):
            continue
        roots[net] = (signal, inverse)
    missing = sorted(set(signals) - {s for s, _ in roots.values()})
    if missing:
        fail(f"no net carries {', '.join(missing)}")
    return roots


def local_table(netlist, side, root_net):
    """Truth table of a side gate over (root value, other inputs), or None if it does not factor."""
    root, root_pin = netlist.driver[root_net]
    root_inputs = netlist.inputs(root)
    halves = sorted(set(root_inputs.values()))
    side_inputs = netlist.inputs(side)
    others = [pin for pin, net in side_inputs.items() if net not in halves]
    side_pin, _ = netlist.output(side)
    root_function = netlist.function(netlist.cells[root][0], root_pin)
    side_function = netlist.function(netlist.cells[side][0], side_pin)
    table = {}
    for half_values in itertools.product((0, 1), repeat=len(halves)):
        half = dict(zip(halves, half_values))
        r = root_function({p: half[n] for p, n in root_inputs.items()}, 1)
        for other_values in itertools.product((0, 1), repeat=len(others)):
            pins = {p: half[n] if n in half else other_values[others.index(p)] for p, n in side_inputs.items()}
            key = (r,) + other_values
            y = side_function(pins, 1)
            if table.get(key, y) != y:
                return None
            table[key] = y
    return table, others


def verilog_name(net):
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", default="patch", choices=["patch", "anchor_swapped", "first_grant_only", "oldest_nets"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    liberty = read_liberty()
    netlist = Netlist(args.netlist, liberty)
    value = netlist.simulate()

    register_nets = {}

    def register_value(key):
        if key not in register_nets:
            register_nets[key] = netlist.register(key)
        return value(register_nets[key][1])

    signals = rule_signals(register_value)
    if args.variant == "first_grant_only":
        # Diagnostic: leave the grant nets to the base logic after the new first grants
        signals = {name: v for name, v in signals.items() if name.startswith("first_grant")}
    elif args.variant == "oldest_nets":
        # Diagnostic: flow-8's cut, the oldest nets (and their inverses and side gates) alone
        signals = {name: v for name, v in signals.items() if name.startswith("oldest")}
    else:
        signals = {name: v for name, v in signals.items() if not name.startswith("oldest")}
    roots = find_roots(netlist, value, signals)

    # Side gates
    root_cells = {netlist.driver[n][0] for n in roots}
    sides = {}
    for net in roots:
        name, _ = netlist.driver[net]
        inputs = list(set(netlist.inputs(name).values()))
        shared = set.intersection(*(netlist.loads[n] for n in inputs)) - root_cells
        for side in shared:
            if COPY.match(netlist.cells[side][0]) or side in sides:
                continue
            factored = local_table(netlist, side, net)
            if factored is None:
                fail(f"{side} reads the inputs of {name} (root of {roots[net][0]}) and does not factor through it")
            sides[side] = (net, factored)

    # Patch module
    lines = ["// Written by eco/revision_b/plan.py", "module eco_b_patch ("]
    ports = []
    body = []
    connections = {}   # port -> net of the base netlist
    registers = {
        "pend0": [f"pend[{b}]" for b in range(5)],
        "active": [f"active[{k}]" for k in range(4)],
        "step": [f"step[{b}]" for b in range(24)],
        "older_pair": [f"older_pair[{p}]" for p in range(6)],
        "cross_distance": [f"cross_distance[{b}]" for b in range(48)],
    }
    for port, bits in registers.items():
        ports.append(f"    input [{len(bits) - 1}:0] {port}")
        for index, bit in enumerate(bits):
            _, net = netlist.register(SCHED + bit)
            connections[f"{port}[{index}]"] = net
    body.append("    wire anchor;")
    body.append("    wire [1:0] first0;")
    body.append("    wire [3:0][1:0] rule_grant;")
    body.append("    eco_b_rule u_rule (.pend0(pend0), .active(active), .step(step), .older_pair(older_pair),")
    body.append("        .cross_distance(cross_distance), .anchor(anchor), .first0(first0), .grant(rule_grant));")
    root_list = sorted(roots)
    new_of = {}
    for index, net in enumerate(root_list):
        signal, inverse = roots[net]
        k, h = (int(x) for x in (re.findall(r"\d+", signal) + ["0"])[:2])
        ports.append(f"    input old_{index}")
        ports.append(f"    output new_{index}")
        connections[f"old_{index}"] = f"eco_b_net_old_{index}"
        connections[f"new_{index}"] = net
        new_of[net] = f"new_{index}"
        if signal.startswith("oldest"):
            revised = "(base | anchor)" if k == 0 else "(base & !anchor)"
        elif signal.startswith("first_grant"):
            if k == 0:
                revised = f"(base | (anchor & first0[{h}]))"
            else:
                revised = "(base & !anchor)"
        else:
            revised = f"(anchor ? rule_grant[{k}][{h}] : base)"
        if inverse:
            body.append(f"    assign new_{index} = !{revised.replace('base', f'!old_{index}')};")
        else:
            body.append(f"    assign new_{index} = {revised.replace('base', f'old_{index}')};")
    side_list = sorted(sides)
    for index, side in enumerate(side_list):
        net, (table, others) = sides[side]
        side_inputs = netlist.inputs(side)
        _, side_net = netlist.output(side)
        terms = []
        for key, y in sorted(table.items()):
            if not y:
                continue
            literals = [new_of[net] if key[0] else f"!{new_of[net]}"]
            for bit, pin in zip(key[1:], others):
                literals.append(f"side_{index}_{pin}" if bit else f"!side_{index}_{pin}")
            terms.append("(" + " & ".join(literals) + ")")
        for pin in others:
            ports.append(f"    input side_{index}_{pin}")
            connections[f"side_{index}_{pin}"] = side_inputs[pin]
        ports.append(f"    output side_{index}")
        connections[f"side_{index}"] = side_net
        expression = " | ".join(terms) if terms else "1'b0"
        body.append(f"    assign side_{index} = {expression};")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines += body
    lines.append("endmodule")
    with open(os.path.join(args.out, "patch.v"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # Map the patch
    define = "-D ECO_ANCHOR_SWAPPED " if args.variant == "anchor_swapped" else ""
    script = "\n".join([
        f"read_slang {define}--top eco_b_patch {HERE}/patch_rule.v patch.v",
        "hierarchy -check -top eco_b_patch",
        "synth -flatten -top eco_b_patch",
        f"abc -liberty {LIBERTY} -dont_use *lpflow* -dont_use *probe*",
        "opt_clean -purge",
        "hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO",
        "insbuf -buf sky130_fd_sc_hd__buf_2 A X",
        "splitnets -ports",
        "opt_clean -purge",
        f"read_liberty -lib {LIBERTY}",
        "check -assert",
        "tee -o patch_cells.txt stat",
        "write_verilog -noattr -noexpr patch_mapped.v",
    ])
    with open(os.path.join(args.out, "patch.ys"), "w") as out:
        out.write(script + "\n")
    status = subprocess.run(["yosys", "-m", "slang", "-q", "-l", "patch.log", "patch.ys"], cwd=args.out,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"mapping the patch failed, log {args.out}/patch.log")
    mapped, mapped_assigns = read_netlist(os.path.join(args.out, "patch_mapped.v"))
    if mapped_assigns:
        fail(f"the mapped patch has assignments: {mapped_assigns}")

    # Give each cell that drives a root the drive of the root's old driver, or the next below it
    # that the library has: the root nets keep their loads and buffers. The function is unchanged.
    resized = 0
    for name, (cell, pins) in list(mapped.items()):
        for pin, net in pins.items():
            port = net.strip()
            if pin not in liberty.get(cell, ({}, False))[0] or not re.match(r"^new_\d+$", port):
                continue
            old_cell = netlist.cells[netlist.driver[root_list[int(port[4:])]][0]][0]
            strength = int(old_cell.rsplit("_", 1)[1])
            stem = cell.rsplit("_", 1)[0]
            options = sorted((int(c.rsplit("_", 1)[1]) for c in liberty
                              if c.rsplit("_", 1)[0] == stem and c.rsplit("_", 1)[1].isdigit()), reverse=True)
            chosen = next((o for o in options if o <= strength), None)
            if chosen is not None and f"{stem}_{chosen}" != cell:
                mapped[name] = (f"{stem}_{chosen}", pins)
                resized += 1

    # plan.tcl
    def net_of(name):
        # A port bit of the patch, or an internal wire
        name = name.replace(" ", "")
        if name in connections:
            return connections[name]
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and match.group(0) in connections:
            return connections[match.group(0)]
        if name in connections:
            return connections[name]
        return "eco_b_net_patch_" + re.sub(r"[^\w]", "_", name)

    plan = ["# Written by eco/revision_b/plan.py", f"# variant {args.variant}"]
    for index, net in enumerate(root_list):
        signal, inverse = roots[net]
        plan.append(f"# root {index}: {net} carries {'!' if inverse else ''}{signal}")
        plan.append(f"eco_cut {{{net}}} eco_b_net_old_{index}")
    for index, side in enumerate(side_list):
        plan.append(f"# side {index}: {side} reads the inputs of the root of {sides[side][0]}")
        plan.append(f"eco_remove {{{side}}}")
    internal = set()
    for name, (cell, pins) in sorted(mapped.items()):
        for pin, net in pins.items():
            target = net_of(net)
            if target.startswith("eco_b_net_patch_"):
                internal.add(target)
    for net in sorted(internal):
        plan.append(f"eco_net {net}")
    for index, (name, (cell, pins)) in enumerate(sorted(mapped.items())):
        connection = " ".join(f"{pin} {{{net_of(net)}}}" for pin, net in sorted(pins.items()))
        plan.append(f"eco_cell eco_b_patch_{index} {cell} {{{connection}}}")
    with open(os.path.join(args.out, "plan.tcl"), "w") as out:
        out.write("\n".join(plan) + "\n")
    print(f"plan: {len(roots)} roots, {len(sides)} side gates, {len(mapped)} patch cells ({resized} sized up to the old drivers)")
    for net in root_list:
        signal, inverse = roots[net]
        print(f"plan:   root {net} carries {'!' if inverse else ''}{signal}")
    for side in side_list:
        print(f"plan:   side gate {side} ({netlist.cells[side][0]}) beside the root {sides[side][0]}")


if __name__ == "__main__":
    main()
