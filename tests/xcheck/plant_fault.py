#!/usr/bin/env python3
# Reset fault on the stream valid

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import netlist

PORT = "m_axis_tvalid"

if len(sys.argv) != 3:
    sys.exit("usage: plant_fault.py NETLIST COPY")

# Find the register behind the port
design = netlist.Netlist(sys.argv[1], "chip_eq")
flop, pin, inverted, net = design.source(PORT)
if flop is None or "RESET_B" not in flop.pins:
    sys.exit("plant_fault: no flop with RESET_B drives %s" % PORT)
print("plant_fault: %s (%s) drives %s, its RESET_B was %s" % (flop.name, flop.cell, PORT, flop.pins["RESET_B"]))

# Tie its reset pin inactive in a copy
first, last = flop.spans["RESET_B"]
text = design.text[:first] + "1'b1" + design.text[last:]
with open(sys.argv[2], "w") as copy:
    copy.write(text)
print("plant_fault: written %s" % sys.argv[2])
