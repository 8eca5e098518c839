#!/usr/bin/env python3
# Scan chain tracer

import json
import os
import random
import re
import sys

import netlist

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["lite_clk"]
CLOCK_PORTS = {"clk": "core_clk", "s_axil_aclk": "lite_clk"}
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df\w*$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df\w*$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)\w*$")
EXTRA_BITS = 64
PREFIX_BITS = 32

passed = 0
failed = 0


def record(ok, text):
    global passed, failed
    if ok:
        print("PASS " + text)
        passed += 1
    else:
        print("FAIL " + text)
        failed += 1


# Name the clock port behind a clock pin, through buffers and clock gates
def clock_of(design, net):
    for _ in range(64):
        instance, pin, inverted, root = design.source(net)
        if instance is None:
            ports = [bit for bit, direction in design.ports_on(root) if direction == "input"]
            if len(ports) == 1 and ports[0] in CLOCK_PORTS:
                return CLOCK_PORTS[ports[0]] + ("/inverted" if inverted else "")
            return "undriven net " + root
        if CLOCK_GATE.match(instance.cell) and pin == "GCLK":
            net = instance.pins["CLK"]
            continue
        return "%s of %s (%s)" % (pin, instance.name, instance.cell)
    return "clock path too deep"


# Name the synchronizer that a flop is a stage of, from the flop or its output net
def stage_of(flop, stage):
    for name in (flop.name, flop.pins.get("Q") or ""):
        if stage in name:
            return name.split(stage)[0]
    return None


# Follow the scan path from one net to the next scan flop or scan output
# Buffers and inverters on the way are passed, and an inverter flips the data. A functional output on
# the same net is passed by, because the last flop of a stage may also drive a port.
def next_links(design, net, inverted):
    found = []
    pending = [(design.find(net), inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in design.ports_on(net):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
        for instance, pin in design.loads.get(net, []):
            if pin == "SCD" and SCAN_FLOP.match(instance.cell):
                found.append(("flop", instance, inverted))
            elif netlist.BUFFER_CELL.match(instance.cell) and pin == "A":
                pending.append((design.find(instance.pins["X"]), inverted))
            elif netlist.INVERTER_CELL.match(instance.cell) and pin == "A":
                pending.append((design.find(instance.pins["Y"]), not inverted))
    return found


def trace(path, outdir):
    print("reading %s" % path)
    try:
        design = netlist.Netlist(path, "chip_eq")
    except (OSError, netlist.NetlistError) as error:
        record(False, "netlist read: %s" % error)
        return None
    scan_flops = [i for i in design.instances if SCAN_FLOP.match(i.cell)]
    plain_flops = [i for i in design.instances if PLAIN_FLOP.match(i.cell)]
    print("%d instances, %d scan flops, %d plain flops" % (len(design.instances), len(scan_flops), len(plain_flops)))
    record(len(plain_flops) == 0, "every flop is a scan flop (%d plain: %s)"
           % (len(plain_flops), " ".join(i.name for i in plain_flops[:4])))
    record(len(scan_flops) > 0, "scan flops found")

    chains = []
    chained = {}
    first_stages = 0
    for chain in range(CHAINS):
        # Walk from scan_in to the end of the chain
        flops = []
        inversions = []
        problem = None
        end = None
        links = next_links(design, "scan_in[%d]" % chain, False)
        while True:
            flop_links = [link for link in links if link[0] == "flop"]
            port_links = [link for link in links if link[0] == "port"]
            if len(flop_links) > 1:
                problem = "forks after %d flops into %s" % (len(flops), ", ".join(link[1].name for link in flop_links[:3]))
                break
            if flop_links and port_links:
                problem = "reaches %s and continues after %d flops" % (port_links[0][1], len(flops))
                break
            if port_links:
                end = port_links[0][1]
                inversions.append(port_links[0][2])
                break
            if not flop_links:
                problem = "stops after %d flops without reaching an output" % len(flops)
                break
            flop = flop_links[0][1]
            if flop.name in chained:
                problem = "meets %s again, which is in chain %d" % (flop.name, chained[flop.name])
                break
            chained[flop.name] = chain
            flops.append(flop)
            inversions.append(flop_links[0][2])
            links = next_links(design, flop.pins["Q"], False) if "Q" in flop.pins else []

        # Report the chain
        clocks = sorted(set(clock_of(design, flop.pins.get("CLK", "")) if "CLK_N" not in flop.pins
                            else "falling edge" for flop in flops))
        inverted = sum(inversions) % 2 == 1
        expected_end = "scan_out[%d]" % chain
        summary = "chain %d: %d flops, clocks %s, ends at %s" % (chain, len(flops), " ".join(clocks) or "none", end)
        print(summary)
        if problem:
            detail = ": " + problem
        elif end != expected_end:
            detail = " (ends at %s)" % end
        else:
            detail = ""
        record(problem is None and end == expected_end, "chain %d reaches %s%s" % (chain, expected_end, detail))
        record(clocks == [CHAIN_CLOCKS[chain]],
               "chain %d on %s alone (found %s)" % (chain, CHAIN_CLOCKS[chain], ", ".join(clocks) or "none"))

        # Check that each synchronizer keeps its two stages together
        split = []
        synchronizers = 0
        for position, flop in enumerate(flops):
            synchronizer = stage_of(flop, "stage_first")
            if synchronizer is None:
                continue
            synchronizers += 1
            if position + 1 >= len(flops) or stage_of(flops[position + 1], "stage_second") != synchronizer:
                split.append(synchronizer)
        first_stages += synchronizers
        record(not split, "chain %d has %d synchronizer pairs in order, no first stage last%s"
               % (chain, synchronizers, "" if not split else " (split: %s)" % ", ".join(split)))

        chains.append({
            "chain": chain,
            "length": len(flops),
            "clocks": clocks,
            "inverted": inverted,
            "end": end,
            "flops": [flop.name for flop in flops],
        })

    record(first_stages > 0, "%d synchronizer first stages found by name" % first_stages)

    # Check that no scan flop is left out
    left = [i.name for i in scan_flops if i.name not in chained]
    record(not left, "every scan flop is in a chain (%d left out%s)"
           % (len(left), "" if not left else ": " + ", ".join(left[:4])))

    # Print the chain table
    print("chain  clock     flops  inverted")
    for item in chains:
        print("%5d  %-8s  %5d  %s" % (item["chain"], ",".join(item["clocks"]) or "-", item["length"],
                                      "yes" if item["inverted"] else "no"))

    # Write the patterns, an alternating prefix and a random section longer than every chain
    longest = max(item["length"] for item in chains)
    pattern_bits = longest + EXTRA_BITS
    cycles = pattern_bits + longest + 2
    generator = random.Random(20)
    patterns = []
    for item in chains:
        prefix = [(k // 2) % 2 for k in range(PREFIX_BITS)]
        rest = [generator.randint(0, 1) for _ in range(pattern_bits - PREFIX_BITS)]
        patterns.append(prefix + rest)
    with open(os.path.join(outdir, "patterns.mem"), "w") as memory:
        for cycle in range(cycles):
            word = 0
            for chain in range(CHAINS):
                if cycle < pattern_bits:
                    word |= patterns[chain][cycle] << chain
            memory.write(format(word, "08b") + "\n")
    with open(os.path.join(outdir, "chains.json"), "w") as description:
        json.dump({"cycles": cycles, "pattern_bits": pattern_bits, "patterns": patterns, "chains": chains},
                  description, indent=1)
    print("%d shift cycles, %d pattern bits per chain" % (cycles, pattern_bits))
    return cycles


# Find where each pattern leaves its chain
def compare(outdir, log):
    with open(os.path.join(outdir, "chains.json")) as description:
        data = json.load(description)
    observed = {}
    with open(log) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "SHIFT":
                observed[int(fields[1])] = fields[2]
    cycles = data["cycles"]
    record(len(observed) == cycles, "%d of %d shift cycles logged" % (len(observed), cycles))
    if len(observed) != cycles:
        return
    for item in data["chains"]:
        chain = item["chain"]
        length = item["length"]
        pattern = data["patterns"][chain]
        flip = 1 if item["inverted"] else 0
        out = [observed[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]

        # Bit j of the pattern enters before edge j and leaves after edge j + delay - 1
        delay = None
        for trial in range(1, cycles - len(pattern) + 2):
            if all(out[trial - 1 + j] == str(pattern[j] ^ flip) for j in range(len(pattern))):
                delay = trial
                break
        unknown = sum(1 for bit in out if bit not in "01")
        record(delay == length and length > 0,
               "chain %d shifts the pattern out after %s cycles, %d flops traced (%d unknown samples)"
               % (chain, delay if delay is not None else "no", length, unknown))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "trace":
        cycles = trace(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: chains.py trace NETLIST DIR | compare DIR LOG")
    print("chains: %d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
