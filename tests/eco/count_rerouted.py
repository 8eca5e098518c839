#!/usr/bin/env python3
"""Count the nets whose wires differ between two DEF files of one design.

Reads the NETS section of each DEF and compares each net's routing statements
(the ROUTED and NEW parts), in any order. Prints the nets compared, the nets
whose routing changed, and the nets that are only in one file, and writes the
changed names to OUTPUT when given. Exits 1 on a file that is missing, has no
NETS section, or whose NETS count does not match the nets read, so that a
count is never read from a file that was not parsed.
"""

import re
import sys


def read_nets(path):
    """Return {net name: sorted routing statements} from the NETS section."""
    try:
        handle = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise SystemExit(f"rerouted: cannot read {path}: {error}")
    nets = {}
    declared = None
    entry = None
    with handle:
        for line in handle:
            text = line.strip()
            if declared is None:
                match = re.match(r"^NETS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text == "END NETS":
                break
            if entry is None:
                if not text.startswith("- "):
                    raise SystemExit(f"rerouted: {path}: unparsed line in NETS: {text[:80]}")
                entry = [text]
            else:
                entry.append(text)
            if text.endswith(";"):
                body = " ".join(entry)
                name = body.split()[1]
                routing = []
                for part in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
                    routing.append(re.split(r"\s\+ (?!ROUTED)|\s;$", part)[0].strip())
                nets[name] = sorted(routing)
                entry = None
        else:
            raise SystemExit(f"rerouted: {path}: no NETS section or no END NETS")
    if entry is not None:
        raise SystemExit(f"rerouted: {path}: the last net is not closed")
    if declared != len(nets):
        raise SystemExit(f"rerouted: {path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: tests/eco/count_rerouted.py BEFORE.def AFTER.def [OUTPUT]")
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])
    both = sorted(set(before) & set(after))
    changed = [name for name in both if before[name] != after[name]]
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    print(f"rerouted: {len(before)} nets before, {len(after)} after, {len(both)} in both")
    print(f"rerouted: {len(changed)} nets in both with changed wires, {len(only_after)} new nets, "
          f"{len(only_before)} nets removed")
    clock = [name for name in changed if re.match(r"^(clock_|clk$)", name)]
    print(f"rerouted: {len(clock)} of the changed nets are clock nets")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w", encoding="ascii") as output:
            for name in changed:
                output.write(f"changed {name}\n")
            for name in only_after:
                output.write(f"new {name}\n")
            for name in only_before:
                output.write(f"removed {name}\n")


if __name__ == "__main__":
    main()
