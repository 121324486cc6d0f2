#!/usr/bin/env python3
"""Cell count of a synthesis report, by kind and threshold flavour."""
import re
import sys

counts = {"cells": 0, "flip-flops": 0, "clock gates": 0, "macros": 0}
flavours = {}
with open(sys.argv[1]) as report:
    for line in report:
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            continue
        number, name = int(fields[0]), fields[2]
        if name.startswith("fakeram"):
            counts["macros"] += number
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        if not match:
            continue
        counts["cells"] += number
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + number
        if name.startswith(("DFF", "SDF")):
            counts["flip-flops"] += number
        if name.startswith("ICG"):
            counts["clock gates"] += number

if counts["cells"] == 0:
    sys.exit("count_cells: no cells found in " + sys.argv[1])
for key, value in counts.items():
    print(f"{key:12s} {value}")
for flavour in sorted(flavours):
    share = 100.0 * flavours[flavour] / counts["cells"]
    print(f"{flavour + 'VT':12s} {flavours[flavour]} ({share:.1f}%)")
