#!/usr/bin/env python3
"""M4 spacing markers at the macros' pins"""

import argparse
import os
import re
import sys

RULE = "M4.S.2"
SUPPLY_PINS = ("VDD", "VSS")
TOLERANCE = 0.0015


class CheckError(Exception):
    pass


def read_lef(path):
    """Return a macro's name, size, M4 supply stripes and M4 signal pin boxes, in macro coordinates"""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        raise CheckError(f"{path}: no MACRO or SIZE line")
    stripes = []
    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT ") and layer == "M4":
                box = tuple(float(value) for value in line.split()[1:5])
                if name in SUPPLY_PINS:
                    stripes.append(box)
                else:
                    pins.append((name, box))
    if not stripes or not pins:
        raise CheckError(f"{path}: no M4 supply stripes or signal pins")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), stripes, pins


def gaps(stripes, pins):
    """Return the gaps between a stripe's end and a signal pin in the same row"""
    found = []
    for name, (px1, py1, px2, py2) in pins:
        for sx1, sy1, sx2, sy2 in stripes:
            if sy1 - TOLERANCE <= py1 and py2 <= sy2 + TOLERANCE:
                if px2 <= sx1:
                    found.append((name, (px2, py1, sx1, py2)))
                elif sx2 <= px1:
                    found.append((name, (sx2, py1, px1, py2)))
    return found


def transform(box, size, origin, orient):
    """Map a box from macro to die coordinates for the orientations a macro is placed in"""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        raise CheckError(f"macro orientation {orient} is not handled")
    xs = sorted(point[0] + origin[0] for point in points)
    ys = sorted(point[1] + origin[1] for point in points)
    return xs[0], ys[0], xs[1], ys[1]


def read_def(path, masters):
    """Return each placed instance of the given macros with its master, origin and orientation"""
    units = None
    placed = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
                continue
            found = pattern.match(line)
            if found and found.group(2) in masters:
                name, master, x, y, orient = found.groups()
                placed.append((name, master, (int(x) / units, int(y) / units), orient))
    if units is None:
        raise CheckError(f"{path}: no UNITS line")
    return placed


def read_markers(path):
    """Return the markers of the rule as boxes in um"""
    markers = []
    lines = open(path).read().splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        if fields[0] == RULE:
            markers.append(tuple(float(value) for value in fields[1:]))
    return markers


def inside(marker, gap):
    return (gap[0] - TOLERANCE <= marker[0] and marker[2] <= gap[2] + TOLERANCE
            and gap[1] - TOLERANCE <= marker[1] and marker[3] <= gap[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="a macro's LEF, once a macro")
    args = parser.parse_args()

    try:
        for path in [args.violations, args.layout] + args.lef:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")

        # Find the stripe-to-pin gaps of each macro
        macros = {}
        for path in args.lef:
            name, size, stripes, pins = read_lef(path)
            macros[name] = (size, gaps(stripes, pins))
            print(f"check_macro_pins: {name}, {len(pins)} M4 signal pins, {len(macros[name][1])} of them "
                  f"beside the end of a supply stripe")

        # Place the gaps in the die
        placed = read_def(args.layout, macros)
        if not placed:
            raise CheckError(f"{args.layout}: none of the macros {sorted(macros)} is placed")
        die_gaps = []
        for instance, master, origin, orient in placed:
            size, macro_gaps = macros[master]
            for pin, box in macro_gaps:
                die_gaps.append((instance, pin, transform(box, size, origin, orient)))
        print(f"check_macro_pins: {len(placed)} macros placed, {len(die_gaps)} pin gaps in the die")

        # Sort the markers
        markers = read_markers(args.violations)
        print(f"check_macro_pins: {len(markers)} {RULE} markers in {args.violations}")
        elsewhere = []
        at_pins = {}
        for marker in markers:
            match = next((gap for gap in die_gaps if inside(marker, gap[2])), None)
            if match:
                at_pins.setdefault(match[0], set()).add(match[1])
            else:
                elsewhere.append(marker)
        for instance in sorted(at_pins):
            print(f"  {instance}: {len(at_pins[instance])} pins")
        for marker in elsewhere:
            print(f"FAIL {RULE} marker at {marker[0]:.3f} {marker[1]:.3f} is not at a macro pin gap")
    except (CheckError, OSError, ValueError) as error:
        print(f"check_macro_pins: cannot run: {error}")
        return 2

    if elsewhere:
        print(f"check_macro_pins: FAIL, {len(elsewhere)} markers away from the macro pins")
        return 1
    print(f"check_macro_pins: PASS, every {RULE} marker lies between a macro pin and the end of its row's supply stripe")
    return 0


if __name__ == "__main__":
    sys.exit(main())
