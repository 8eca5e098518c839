#!/usr/bin/env python3
"""Copy a SPEF file with the driver of some nets replaced by a buffer's output.

Revision B's closing stage (eco/revision_b/close.tcl) times its repairs on the
extraction of the layout's routes. A buffer that it puts beside a net's driver
takes the net's loads and its whole wire, and the driver then drives only the
buffer. OpenROAD drops the extracted values of a net that a buffer is put on,
so the net is read again from this copy, in which the driver's pin is the
buffer's output: the wire is the same, and only its driving pin has moved.

Usage: move_driver_spef.py IN.spef MOVES.txt OUT.spef

MOVES.txt has one move a line, applied in order:
    NET OLD_INSTANCE OLD_PIN NEW_INSTANCE NEW_PIN NEW_CELL
Names are compared with SPEF's escapes removed. The script fails on a file
without a name map, on a move whose net has no section, whose old pin is not
on that net's connections, or that it cannot read, and on a net section that
does not end.
"""

import sys


def fail(message):
    sys.stderr.write(f"move_driver_spef: {message}\n")
    sys.exit(1)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) != 4:
        fail("usage: move_driver_spef.py IN.spef MOVES.txt OUT.spef")
    source, moves_file, target = sys.argv[1:]
    moves = []
    try:
        with open(moves_file) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 6:
                    fail(f"{moves_file} line {number}: cannot read {line.strip()!r}")
                moves.append(fields)
        with open(source) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(str(error))

    # Read the name map
    index = {}
    ids = {}
    map_start = map_end = last_entry = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("*NAME_MAP"):
            map_start = number
            continue
        if map_start is not None and map_end is None:
            fields = stripped.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                index[fields[0]] = fields[1]
                ids[fields[1].replace("\\", "")] = fields[0]
                last_entry = number
            elif stripped and not stripped.startswith("*NAME_MAP"):
                map_end = number
                break
    if not index or map_end is None:
        fail(f"{source} has no name map")
    next_id = max(int(key[1:]) for key in index) + 1

    # Find each net's section
    sections = {}
    start = None
    for number in range(map_end, len(lines)):
        stripped = lines[number].strip()
        if stripped.startswith("*D_NET"):
            if start is not None:
                fail(f"line {number + 1}: a net section starts inside another")
            fields = stripped.split()
            if len(fields) < 3:
                fail(f"line {number + 1}: cannot read {stripped!r}")
            start = number
            name = index.get(fields[1], fields[1]).replace("\\", "")
        elif stripped == "*END" and start is not None:
            sections[name] = (start, number)
            start = None
    if start is not None:
        fail("the last net section does not end")

    added = []
    for net, old_inst, old_pin, new_inst, new_pin, new_cell in moves:
        net = net.replace("\\", "")
        if net not in sections:
            fail(f"no section for net {net}")
        old_inst = old_inst.replace("\\", "")
        new_inst = new_inst.replace("\\", "")
        old_ref = ids.get(old_inst, escape(old_inst))
        if new_inst not in ids:
            key = f"*{next_id}"
            next_id += 1
            ids[new_inst] = key
            index[key] = escape(new_inst)
            added.append(f"{key} {escape(new_inst)}\n")
        new_ref = ids[new_inst]
        old_token = f"{old_ref}:{old_pin}"
        new_token = f"{new_ref}:{new_pin}"
        first, last = sections[net]
        found = False
        for number in range(first, last + 1):
            fields = lines[number].split()
            if len(fields) >= 2 and fields[0] == "*I" and fields[1] == old_token:
                found = True
                rest = fields[2:]
                if "*D" in rest:
                    rest[rest.index("*D") + 1] = new_cell
                lines[number] = " ".join(["*I", new_token] + rest) + "\n"
            elif old_token in fields:
                lines[number] = " ".join(new_token if field == old_token else field for field in fields) + "\n"
        if not found:
            fail(f"{old_inst}:{old_pin} is not on the connections of {net}")

    with open(target, "w") as out:
        out.writelines(lines[:last_entry + 1])
        out.writelines(added)
        out.writelines(lines[last_entry + 1:])
    print(f"move_driver_spef: {len(moves)} drivers moved, {len(added)} names added, {target} written")


if __name__ == "__main__":
    main()
