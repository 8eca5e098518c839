#!/usr/bin/env python3
"""Worst paths of a sign-off run, as a table for a run record."""

import argparse
import pathlib
import re
import sys

CORNERS = {"setup": ("ss_100C_1v60", "setup.rpt"), "hold": ("ff_n40C_1v95", "hold.rpt")}


def fail(message):
    print(f"worst_paths: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(report, mode):
    """Return (slack, startpoint, endpoint, group, mode) for every path of a report."""
    if not report.is_file():
        fail(f"no report {report}")
    paths = []
    current = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if match := re.match(r"^Startpoint: (\S+)", line):
            if current:
                fail(f"{report}:{number}: a path without a slack line before it")
            current = {"start": match.group(1)}
        elif match := re.match(r"^Endpoint: (\S+)", line):
            current["end"] = match.group(1)
        elif match := re.match(r"^Path Group: (.+)$", line):
            current["group"] = match.group(1).strip()
        elif match := re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$", line):
            if set(current) != {"start", "end", "group"}:
                fail(f"{report}:{number}: a slack line without its start, end and group")
            paths.append((float(match.group(1)), current["start"], current["end"], current["group"], mode))
            current = {}
    if current:
        fail(f"{report}: the last path has no slack line")
    if not paths:
        fail(f"{report}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder, for example build/signoff/chip_eq")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    for check, (corner, name) in CORNERS.items():
        paths = []
        for mode in ("func", "shift"):
            print(f"worst_paths: reading {mode} {corner} {name}", file=sys.stderr)
            paths += read_paths(arguments.run / "timing" / mode / corner / name, mode)
        paths.sort(key=lambda path: path[0])
        print(f"\n.. list-table:: Worst {check} paths at {corner}\n   :header-rows: 1\n")
        print("   * - Slack (ns)\n     - Mode\n     - Group\n     - Startpoint\n     - Endpoint")
        for slack, start, end, group, mode in paths[: arguments.count]:
            print(f"   * - {slack:+.3f}\n     - {mode}\n     - {group}\n     - ``{start}``\n     - ``{end}``")


if __name__ == "__main__":
    main()
