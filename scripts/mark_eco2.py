#!/usr/bin/env python3
"""Mark the used spare cells and the wiring of the new nets on a picture of the release 1.4 layout."""
import argparse
import re
import subprocess
import sys

MARGIN_UM = 0.6
SPARE_COLOUR = "magenta"
WIRE_COLOUR = "yellow"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die, drawn with -area at the die's box")
    parser.add_argument("--out", required=True)
    parser.add_argument("--zoom", help="a second picture of the area X1,Y1,X2,Y2 in um")
    parser.add_argument("--zoom-out")
    args = parser.parse_args()

    # Read the used spares from the table
    used = set()
    for line in open(args.table):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0].startswith("spare_"):
            used.add(fields[0])
    if not used:
        sys.exit(f"mark_eco2: {args.table} names no spare cell")

    # Read the die, the used spares' places and the new nets' wires
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    places = {}
    for match in re.finditer(r"^\s*- (spare_\S+) \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        if match.group(1) in used:
            places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = sorted(used - set(places))
    if missing:
        sys.exit(f"mark_eco2: {args.def_file} lacks the used spares {missing}")
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = []
    for block in re.split(r"\n    - ", nets)[1:]:
        if not block.startswith("eco2_"):
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) M\d \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            wires.append((x1 / units, y1 / units, x2 / units, y2 / units))
    if not wires:
        sys.exit(f"mark_eco2: {args.def_file} holds no wire of a new net")
    print(f"mark_eco2: {len(places)} used spares and {len(wires)} wire segments of new nets")

    # Scale the die to the picture
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    if abs(scale_x - scale_y) > 0.02 * scale_x:
        sys.exit(f"mark_eco2: the picture's {width} x {height} pixels do not show the die alone")

    # Draw the new wires, then a frame round each used spare
    def pixel(x, y):
        return (x - die[0]) * scale_x, (die[3] - y) * scale_y

    lines = []
    for x1, y1, x2, y2 in wires:
        (a, b), (c, d) = pixel(x1, y1), pixel(x2, y2)
        lines += ["-draw", f"line {a:.0f},{b:.0f} {c:.0f},{d:.0f}"]
    frames = []
    for x, y in places.values():
        (left, top), (right, bottom) = pixel(x - MARGIN_UM, y + 0.27 + MARGIN_UM), pixel(x + 0.5 + MARGIN_UM, y - MARGIN_UM)
        frames += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", WIRE_COLOUR, "-strokewidth", "2", *lines,
                    "-stroke", SPARE_COLOUR, "-strokewidth", "3", *frames, args.out], check=True)
    print(f"mark_eco2: {args.out} written")

    # Cut the zoomed area out of the marked picture
    if args.zoom:
        x1, y1, x2, y2 = (float(v) for v in args.zoom.split(","))
        (left, top), (right, bottom) = pixel(x1, y2), pixel(x2, y1)
        crop = f"{right - left:.0f}x{bottom - top:.0f}+{left:.0f}+{top:.0f}"
        subprocess.run(["convert", args.out, "-crop", crop, "+repage", args.zoom_out], check=True)
        print(f"mark_eco2: {args.zoom_out} written ({crop} pixels)")


if __name__ == "__main__":
    main()
