#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets named in a list.

Revision B's sizing sessions (eco/revision_b/layout.tcl) time every net from the
placement and then read the extraction of the routes over it. The nets that a
repair buffer has split are left out of that extraction here, so that they keep
their placement estimates instead of the extracted values of the whole net that
they were before the split.

Usage: filter_spef.py IN.spef NETS.txt OUT.spef

NETS.txt has one net name a line. Names are compared with SPEF's escapes
removed. The script fails on a file without a name map or without any net, on
a net section that does not end, and on a line that it cannot read where a net
section should start.
"""

import sys


def fail(message):
    sys.stderr.write(f"filter_spef: {message}\n")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: filter_spef.py IN.spef NETS.txt OUT.spef")
    source, names_file, target = sys.argv[1:]
    try:
        with open(names_file) as handle:
            names = {line.strip().replace("\\", "") for line in handle if line.strip()}
        spef = open(source)
    except OSError as error:
        fail(str(error))
    index = {}
    kept = 0
    dropped = 0
    with spef, open(target, "w") as out:
        section = None
        in_net = False
        skip = False
        for number, line in enumerate(spef, 1):
            stripped = line.strip()
            if not in_net and stripped.startswith("*NAME_MAP"):
                section = "map"
            elif not in_net and stripped.startswith("*PORTS"):
                section = "ports"
            elif stripped.startswith("*D_NET"):
                if in_net:
                    fail(f"line {number}: a net section starts inside another")
                fields = stripped.split()
                if len(fields) < 3:
                    fail(f"line {number}: cannot read {stripped!r}")
                name = fields[1]
                name = index.get(name, name).replace("\\", "")
                in_net = True
                skip = name in names
                if skip:
                    dropped += 1
                else:
                    kept += 1
                section = "nets"
            elif section == "map" and stripped.startswith("*") and not in_net:
                fields = stripped.split()
                if len(fields) == 2:
                    index[fields[0]] = fields[1]
            if not skip:
                out.write(line)
            if in_net and stripped == "*END":
                in_net = False
                skip = False
        if in_net:
            fail("the last net section does not end")
    if not index:
        fail(f"{source} has no name map")
    if kept + dropped == 0:
        fail(f"{source} has no net")
    print(f"filter_spef: {kept} nets kept, {dropped} left out of {source}")


if __name__ == "__main__":
    main()
