#!/usr/bin/env python3
# Grant trace comparison

import argparse
import re
import sys

BANKS = 8
BANK_PATTERN = re.compile(r"bank\D{0,3}(\d+)")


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
            elif fields[0] == "SRAM" and len(fields) == 5:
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


def main():
    parser = argparse.ArgumentParser(description="Compare a grant trace with the expected one.")
    parser.add_argument("expected", help="expected trace file")
    parser.add_argument("actual", help="simulation log with SRAM lines, or a trace file")
    arguments = parser.parse_args()

    try:
        expected = read_trace(arguments.expected)
        with open(arguments.actual, errors="replace") as handle:
            is_log = any(line.startswith(("SRAM ", "CYCLE0 ")) for line in handle)
    except OSError as error:
        print(f"FAIL cannot read {error.filename}")
        return 1
    if is_log:
        actual, errors = read_log(arguments.actual)
    else:
        actual, errors = read_trace(arguments.actual), []

    for error in errors[:10]:
        print(f"error: {error}")
    if errors:
        print(f"FAIL {arguments.actual}: {len(errors)} errors")
        return 1

    # Report the first differing cycle
    for cycle, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            print(f"first difference at cycle {cycle}")
            print(f"  expected {describe(want)}")
            print(f"  actual   {describe(got)}")
            return 1
    if len(expected) != len(actual):
        print(f"first difference at cycle {min(len(expected), len(actual))}: "
              f"{len(expected)} cycles expected, {len(actual)} seen")
        return 1
    print(f"{len(expected)} cycles match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
