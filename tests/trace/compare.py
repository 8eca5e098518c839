#!/usr/bin/env python3
# Grant trace comparison

import argparse
import re
import sys

BANKS = 8
BANK_PATTERN = re.compile(r"bank\D{0,3}(\d+)")
TRACE_LINE = re.compile(r"[0-9a-fxz]{2} [0-9a-fxz]{16}$")


def read_trace(path):
    with open(path) as handle:
        return [line.strip().lower() for line in handle if line.strip() and not line.startswith("#")]


def read_log(path):
    start = None
    end = None
    errors = []
    samples = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "CYCLE0":
                start = int(fields[1])
            elif fields[0] == "END":
                end = int(fields[1])
            elif fields[0].startswith("ERROR") or "%Error" in line or "$error" in line:
                errors.append(line.rstrip())
            elif fields[0] == "SRAM":
                if len(fields) != 5 or not fields[1].isdigit():
                    errors.append(f"unreadable SRAM line '{line.rstrip()}'")
                    continue
                time = int(fields[1])
                match = BANK_PATTERN.search(fields[2])
                if not match:
                    errors.append(f"no bank number in instance path {fields[2]}")
                    continue
                samples.setdefault(time, {})[int(match.group(1))] = (fields[3].lower(), fields[4].lower())
    if start is None or end is None:
        errors.append("the simulation did not reach its start or end mark")
        return [], errors

    # Build one line per cycle from the eight banks
    trace = []
    for time in sorted(t for t in samples if start < t < end):
        banks = samples[time]
        if sorted(banks) != list(range(BANKS)):
            errors.append(f"time {time}: banks {sorted(banks)} seen, expected 0 to 7")
            break
        csb1 = "".join(banks[b][0] for b in reversed(range(BANKS)))
        csb1 = f"{int(csb1, 2):02x}" if set(csb1) <= {"0", "1"} else csb1
        trace.append(csb1 + " " + "".join(banks[b][1] for b in reversed(range(BANKS))))
    return trace, errors


def describe(line):
    fields = line.split()
    if len(fields) != 2 or len(fields[1]) != 2 * BANKS:
        return line
    addresses = fields[1]
    return f"csb1 {fields[0]}, addr1 " + " ".join(
        f"b{b}={addresses[2 * (BANKS - 1 - b):2 * (BANKS - b)]}" for b in range(BANKS))


def count_grants(line):
    # Every grant selects exactly two banks, so a cycle's grants are half its selected banks.
    fields = line.split()
    if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{2}", fields[0]):
        raise ValueError(f"unreadable trace line '{line}'")
    selected = BANKS - bin(int(fields[0], 16)).count("1")
    if selected % 2:
        raise ValueError(f"odd number of selected banks in '{line}'")
    return selected // 2


def record_row(path, view, workload, cycles, grants, result, difference, details=()):
    with open(path, "a") as handle:
        handle.write(f"{view:<13} {workload:<12} {cycles:>6} {grants:>6}  {result:<6} {difference}\n")
        for detail in details:
            handle.write(f"{'':<13}   {detail}\n")


def main():
    parser = argparse.ArgumentParser(description="Compare a grant trace with the expected one.")
    parser.add_argument("expected", help="expected trace file")
    parser.add_argument("actual", help="simulation log with SRAM lines, or a trace file")
    parser.add_argument("--record", help="append the result as one row of a comparison file")
    parser.add_argument("--view", default="-", help="design view named in the row")
    parser.add_argument("--workload", default="-", help="workload named in the row")
    arguments = parser.parse_args()

    def fail(difference, details=(), cycles=0, grants=0):
        if arguments.record:
            record_row(arguments.record, arguments.view, arguments.workload, cycles, grants, "FAIL",
                       difference, details)
        return 1

    try:
        expected = read_trace(arguments.expected)
        # Take the file as a trace only when every line is a comment or a trace line
        with open(arguments.actual, errors="replace") as handle:
            is_log = not all(line.startswith("#") or TRACE_LINE.match(line.strip().lower())
                             for line in handle if line.strip())
    except OSError as error:
        print(f"FAIL cannot read {error.filename}")
        return fail(f"no trace, cannot read {error.filename}")
    if is_log:
        actual, errors = read_log(arguments.actual)
    else:
        actual, errors = read_trace(arguments.actual), []
    if not expected:
        errors.append(f"{arguments.expected} holds no cycle")

    for error in errors[:10]:
        print(f"error: {error}")
    if errors:
        print(f"FAIL {arguments.actual}: {len(errors)} errors")
        return fail(f"no trace, {errors[0]}")

    # Count the grants of the expected trace over the compared cycles
    compared = min(len(expected), len(actual))
    try:
        grants = sum(count_grants(line) for line in expected[:compared])
    except ValueError as error:
        print(f"FAIL {arguments.expected}: {error}")
        return fail(f"expected trace unreadable, {error}")

    # Report the first differing cycle
    differing = [cycle for cycle in range(compared) if expected[cycle] != actual[cycle]]
    if differing:
        cycle = differing[0]
        print(f"first difference at cycle {cycle}")
        print(f"  expected {describe(expected[cycle])}")
        print(f"  actual   {describe(actual[cycle])}")
        count = f"{len(differing)} cycles differ" if len(differing) > 1 else "no other cycle differs"
        return fail(f"cycle {cycle}, {count}",
                    [f"expected {describe(expected[cycle])}", f"actual   {describe(actual[cycle])}"],
                    compared, grants)
    if len(expected) != len(actual):
        print(f"first difference at cycle {compared}: "
              f"{len(expected)} cycles expected, {len(actual)} seen")
        return fail(f"cycle {compared}, {len(expected)} cycles expected and {len(actual)} seen",
                    cycles=compared, grants=grants)
    print(f"{len(expected)} cycles match")
    if arguments.record:
        record_row(arguments.record, arguments.view, arguments.workload, compared, grants, "PASS", "none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
