#!/usr/bin/env python3
# Planted trace difference

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a trace with one address bit flipped.")
    parser.add_argument("source", help="expected trace file")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("cycle", type=int, help="cycle whose line is changed")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    # Flip bit 0 of bank 0's address in the chosen cycle
    data_lines = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    index = data_lines[arguments.cycle]
    csb1, addresses = lines[index].split()
    flipped = addresses[:-1] + f"{int(addresses[-1], 16) ^ 1:x}"
    lines[index] = f"{csb1} {flipped}\n"

    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print(f"cycle {arguments.cycle}: {csb1} {addresses} changed to {csb1} {flipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
