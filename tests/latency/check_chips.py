#!/usr/bin/env python3
# Equalized chip comparison

import argparse
import sys


def read_expected(path):
    chips = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            cycle, slot, carrier, window_end, value_i, value_q, source = line.split()
            chips.append({
                "cycle": int(cycle), "slot": int(slot), "carrier": int(carrier), "window_end": int(window_end),
                "i": value_i, "q": value_q, "input_cycle": None if source == "-" else int(source),
            })
    return chips


def read_log(path):
    chips = []
    errors = []
    ended = False
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "EQ":
                cycle, slot, carrier, window_end, value_i, value_q, valid = fields[1:8]
                if valid != "1":
                    errors.append(f"cycle {cycle} slot {slot}: eq_valid is {valid}")
                chips.append({
                    "cycle": int(cycle), "slot": int(slot), "carrier": int(carrier) if carrier.isdigit() else carrier,
                    "window_end": int(window_end) if window_end.isdigit() else window_end,
                    "i": value_i, "q": value_q,
                })
            elif fields[0] == "END":
                ended = True
            elif fields[0].startswith("ERROR") or "%Error" in line:
                errors.append(line.rstrip())
    if not ended:
        errors.append("the simulation did not reach its end mark")
    return chips, errors


def read_delays(path):
    delays = [0, 0, 0, 0]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "w" and 0x010 <= int(fields[1], 16) < 0x020:
                delays[(int(fields[1], 16) - 0x010) // 4] = int(fields[2], 16) & 0x1FF
    return delays


def describe(chip):
    return (f"cycle {chip['cycle']} slot {chip['slot']} carrier {chip['carrier']} "
            f"window end {chip['window_end']} I {chip['i']} Q {chip['q']}")


def main():
    parser = argparse.ArgumentParser(description="Compare equalized chips with the model and report latency.")
    parser.add_argument("expected", help="expected chip file")
    parser.add_argument("log", help="simulation log with EQ lines")
    parser.add_argument("--vectors", help="vector file, to report latency beyond the DELAY hold-back")
    parser.add_argument("--latency", help="required latency of every chip, one value or one per carrier")
    parser.add_argument("--above", type=int, help="require some chip with a latency above this")
    parser.add_argument("--two-in-one-cycle", action="store_true", help="require a cycle with both slots valid")
    arguments = parser.parse_args()

    try:
        expected = read_expected(arguments.expected)
        actual, errors = read_log(arguments.log)
    except OSError as error:
        print(f"FAIL cannot read {error.filename}")
        return 1
    for error in errors[:10]:
        print(f"error: {error}")
    if errors:
        return 1

    # Compare chip by chip in output order
    fields = ("cycle", "slot", "carrier", "window_end")
    for index, (want, got) in enumerate(zip(expected, actual)):
        same = all(want[field] == got[field] for field in fields)
        if want["i"] != "x":
            same = same and want["i"] == got["i"] and want["q"] == got["q"]
        if not same:
            print(f"first difference at chip {index}")
            print(f"  expected {describe(want)}")
            print(f"  actual   {describe(got)}")
            return 1
    if len(expected) != len(actual):
        print(f"{len(expected)} chips expected, {len(actual)} seen")
        extra = actual[len(expected):] or expected[len(actual):]
        print(f"  first unmatched {describe(extra[0])}")
        return 1
    known = sum(1 for chip in expected if chip["i"] != "x")
    print(f"{len(actual)} chips match in cycle and carrier, {known} of them in value")

    # Measure latency from the word that carried each window's last chip
    latencies = [(got["cycle"] - want["input_cycle"], want)
                 for want, got in zip(expected, actual) if want["input_cycle"] is not None]
    if not latencies:
        print("FAIL no chip with a measurable latency")
        return 1
    worst, worst_chip = max(latencies, key=lambda item: item[0])
    print(f"largest latency {worst} cycles (carrier {worst_chip['carrier']}, window end {worst_chip['window_end']}), "
          f"smallest {min(value for value, _ in latencies)}")
    if arguments.vectors:
        delays = read_delays(arguments.vectors)
        excess = max(value - 20 * delays[chip["carrier"]] for value, chip in latencies)
        print(f"largest latency beyond the DELAY hold-back of 20 cycles per chip: {excess} cycles (DELAY {delays})")

    # Check the required figures
    failures = 0
    if arguments.latency:
        required = [int(value) for value in arguments.latency.split(",")]
        for value, chip in latencies:
            want = required[chip["carrier"]] if len(required) > 1 else required[0]
            if value != want:
                print(f"FAIL latency {value} where {want} is required: {describe(chip)}")
                failures += 1
                break
    cycles = [chip["cycle"] for chip in actual]
    doubled = sorted({cycle for cycle in cycles if cycles.count(cycle) > 1})
    if doubled:
        print(f"both slots valid in {len(doubled)} cycles, first in cycle {doubled[0]}")
    if arguments.two_in_one_cycle and not doubled:
        print("FAIL no cycle with both slots valid")
        failures += 1
    if arguments.above is not None and worst <= arguments.above:
        print(f"FAIL no chip has a latency above {arguments.above}")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
