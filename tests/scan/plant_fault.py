#!/usr/bin/env python3
# Scan faults for the chain check

import sys

import chains
import netlist

if len(sys.argv) != 4 or sys.argv[1] not in ("swap", "enable"):
    sys.exit("usage: plant_fault.py swap|enable NETLIST COPY")
mode = sys.argv[1]

# Pick the first scan flop and one in the middle of the netlist
design = netlist.Netlist(sys.argv[2], "chip_eq")
flops = [i for i in design.instances if chains.SCAN_FLOP.match(i.cell) and "SCD" in i.pins]
if len(flops) < 2:
    sys.exit("plant_fault: fewer than two scan flops")
first = flops[0]
middle = flops[len(flops) // 2]
text = design.text

if mode == "swap":
    # Swap the scan inputs of the two flops
    first_start, first_end = first.spans["SCD"]
    middle_start, middle_end = middle.spans["SCD"]
    first_text = text[first_start:first_end]
    middle_text = text[middle_start:middle_end]
    if first_text == middle_text:
        sys.exit("plant_fault: both flops share one scan input")
    text = text[:first_start] + middle_text + text[first_end:middle_start] + first_text + text[middle_end:]
    print("plant_fault: scan inputs of %s (%s) and %s (%s) swapped" % (first.name, first_text, middle.name, middle_text))
else:
    # Hold the scan enable of one flop low
    enable_first, enable_last = middle.spans["SCE"]
    text = text[:enable_first] + "1'b0" + text[enable_last:]
    print("plant_fault: scan enable of %s tied low" % middle.name)

with open(sys.argv[3], "w") as copy:
    copy.write(text)
print("plant_fault: written %s" % sys.argv[3])
