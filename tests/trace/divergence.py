#!/usr/bin/env python3
# First divergence of two grant traces

import argparse
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare  # noqa: E402

BANKS = compare.BANKS


def read_any(path):
    with open(path, errors="replace") as handle:
        is_log = any(line.startswith(("SRAM ", "CYCLE0 ")) for line in handle)
    if is_log:
        return compare.read_log(path)
    return compare.read_trace(path), []


def decode_grants(line):
    # Pair the selected banks into reads of two consecutive chips of one carrier
    csb1, addresses = line.split()
    selected = [bank for bank in range(BANKS) if not (int(csb1, 16) >> bank) & 1]
    chips = {}
    for bank in selected:
        address = int(addresses[2 * (BANKS - 1 - bank):2 * (BANKS - bank)], 16)
        carrier = address >> 6
        chips.setdefault(carrier, []).append(((address & 63) << 3) | bank)

    # A read starts at a chip of the window's parity, so a run of chips splits from its first chip.
    grants = []
    for carrier, found in sorted(chips.items()):
        remaining = sorted(found)
        while remaining:
            first = next((chip for chip in remaining if (chip - 1) % 512 not in remaining), remaining[0])
            second = (first + 1) % 512
            if second not in remaining:
                raise ValueError(f"bank of chip {first} of carrier {carrier} has no partner in '{line}'")
            remaining.remove(first)
            remaining.remove(second)
            grants.append(f"carrier {carrier}, chips {first} and {second} (banks {first % BANKS} and {second % BANKS})")
    return grants


def main():
    parser = argparse.ArgumentParser(description="Write the first divergence of two grant traces as a table.")
    parser.add_argument("base", help="base revision run: simulation log or trace")
    parser.add_argument("eco", help="revision B run: simulation log or trace")
    parser.add_argument("--workload", default="burst", help="workload named in the table")
    parser.add_argument("--source", required=True, help="runs named below the table")
    arguments = parser.parse_args()

    traces = {}
    for name, path in (("base", arguments.base), ("eco", arguments.eco)):
        try:
            trace, errors = read_any(path)
        except OSError as error:
            print(f"divergence: cannot read {error.filename}", file=sys.stderr)
            return 1
        if errors or not trace:
            print(f"divergence: {path}: {errors[0] if errors else 'no cycle'}", file=sys.stderr)
            return 1
        traces[name] = trace
    base, eco = traces["base"], traces["eco"]
    if len(base) != len(eco):
        print(f"divergence: {len(base)} base cycles against {len(eco)} revision B cycles", file=sys.stderr)
        return 1
    differing = [cycle for cycle in range(len(base)) if base[cycle] != eco[cycle]]
    if not differing:
        print(f"divergence: the traces are equal over {len(base)} cycles", file=sys.stderr)
        return 1
    cycle = differing[0]

    # Write the table in reStructuredText
    print(f".. list-table:: First divergence on the {arguments.workload} workload, cycle {cycle}")
    print("   :header-rows: 1")
    print()
    print("   * - Revision")
    print("     - csb1 and addr1 (bank 7 to 0)")
    print("     - Grants seen at the bank pins")
    for title, trace in (("Base", base), ("Revision B", eco)):
        grants = decode_grants(trace[cycle])
        print(f"   * - {title}")
        print(f"     - ``{trace[cycle]}``")
        print(f"     - {grants[0]}" if grants else "     - none")
        for grant in grants[1:]:
            print(f"       and {grant}")
    print()
    print(textwrap.fill(f"The traces agree up to cycle {cycle - 1} and differ in {len(differing)} of their "
                        f"{len(base)} cycles. The table was written by tests/trace/divergence.py from "
                        f"{arguments.source}.", width=76))
    return 0


if __name__ == "__main__":
    sys.exit(main())
