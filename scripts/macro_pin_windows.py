#!/usr/bin/env python3
"""Marked and clean macro pins beside a stripe end, among those that a DRC window held whole"""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_macro_pins import RULE, CheckError, gaps, inside, read_def, read_lef, read_markers, transform

M4_LAYER = 40
PROBE = 0.004


def read_connected(path, instances):
    """Return the macro pins that a net of the DEF joins"""
    connected = set()
    in_nets = False
    pattern = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if in_nets:
                for instance, pin in pattern.findall(line):
                    if instance in instances:
                        connected.add((instance, pin.replace("\\", "")))
    if not in_nets:
        raise CheckError(f"{path}: no NETS section")
    return connected


def checked_gaps(path, die_gaps):
    """Return the gaps that a window holds with metal on both sides, so that the deck saw both edges"""
    layout = kdb.Layout()
    layout.read(path)
    index = layout.find_layer(M4_LAYER, 0)
    if index is None:
        return set()
    metal = kdb.Region(layout.top_cell().begin_shapes_rec(index))
    found = set()
    for number, (_, _, box) in enumerate(die_gaps):
        middle = (box[1] + box[3]) / 2
        sides = [kdb.DBox(box[0] - PROBE, middle - PROBE, box[0], middle + PROBE),
                 kdb.DBox(box[2], middle - PROBE, box[2] + PROBE, middle + PROBE)]
        if all(not metal.interacting(kdb.Region(side.to_itype(layout.dbu))).is_empty() for side in sides):
            found.add(number)
    return found


def read_window_markers(path):
    """Return the rule's markers of one window's report database as boxes in um"""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    markers = []
    text = open(path).read()
    if "<report-database>" not in text:
        raise CheckError(f"{path} is no report database")
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        if not category or category.group(1) != RULE:
            continue
        for value in re.findall(r"<value>edge: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)</value>", item):
            x1, y1, x2, y2 = (float(number) for number in value)
            markers.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="sign-off's drc folder of one run")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="a macro's LEF, once a macro")
    args = parser.parse_args()

    try:
        violations = os.path.join(args.drc, "violations.txt")
        windows = sorted(glob.glob(os.path.join(args.drc, "window*.gds")))
        if not windows:
            raise CheckError(f"{args.drc}: no window*.gds")

        # Place every stripe-end pin gap of the macros in the die
        macros = {}
        for path in args.lef:
            name, size, stripes, pins = read_lef(path)
            macros[name] = (size, gaps(stripes, pins))
        placed = read_def(args.layout, macros)
        connected = read_connected(args.layout, {instance for instance, *_ in placed})
        die_gaps = []
        for instance, master, origin, orient in placed:
            size, macro_gaps = macros[master]
            for pin, box in macro_gaps:
                die_gaps.append((instance, pin, transform(box, size, origin, orient)))

        # Find the gaps that some window saw whole, and whether that window marked them
        seen = {}
        for path in windows:
            window_markers = read_window_markers(path.replace(".gds", ".lyrdb"))
            for number in checked_gaps(path, die_gaps):
                box = die_gaps[number][2]
                marked = any(inside(marker, box) for marker in window_markers)
                seen[number] = seen.get(number, False) or marked
        print(f"macro_pin_windows: {len(windows)} windows, {len(die_gaps)} pin gaps in the die, {len(seen)} seen whole")

        # Sort the seen gaps by connection and marker
        markers = read_markers(violations)
        counts = {"connected, marked": 0, "connected, clean": 0, "unconnected, marked": 0, "unconnected, clean": 0}
        clean = []
        for number in sorted(seen):
            instance, pin, box = die_gaps[number]
            joined = (instance, pin) in connected
            counts[f"{'connected' if joined else 'unconnected'}, {'marked' if seen[number] else 'clean'}"] += 1
            if joined and not seen[number]:
                clean.append((instance, pin, box))
        in_gaps = sum(1 for marker in markers if any(inside(marker, gap[2]) for gap in die_gaps))
        print(f"macro_pin_windows: {len(markers)} {RULE} markers in violations.txt, {in_gaps} of them in pin gaps")
        for key, value in counts.items():
            print(f"  pins beside a stripe end, seen whole, {key}: {value}")
        if not seen:
            raise CheckError("no window held a pin gap whole")
    except (CheckError, OSError, ValueError) as error:
        print(f"macro_pin_windows: cannot run: {error}")
        return 2

    if clean:
        for instance, pin, box in clean:
            print(f"FAIL {instance} {pin}: connected and seen whole at {box[0]:.3f} {box[1]:.3f}, with no {RULE} marker")
        print(f"macro_pin_windows: FAIL, {len(clean)} connected pins meet the rule, so it can be met")
        return 1
    print(f"macro_pin_windows: PASS, every connected pin that a window held whole carries a {RULE} marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
