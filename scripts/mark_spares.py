#!/usr/bin/env python3
"""Mark the spare-cell islands on a layout picture."""
import argparse
import re
import subprocess
import sys

MARGIN_UM = 1.5
COLOUR = "magenta"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die, drawn with -area at the die's box")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the die and the spare cells' places
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    islands = {}
    for match in re.finditer(r"^\s*- (spare_(\d+)_\S+) \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        box = islands.setdefault(match.group(2), [x, y, x, y])
        box[0], box[1], box[2], box[3] = min(box[0], x), min(box[1], y), max(box[2], x + 1.35), max(box[3], y + 0.27)
    if not islands:
        sys.exit(f"mark_spares: {args.def_file} holds no spare cells")
    print(f"mark_spares: {len(islands)} islands in {args.def_file}")

    # Scale the die to the picture
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    if abs(scale_x - scale_y) > 0.02 * scale_x:
        sys.exit(f"mark_spares: the picture's {width} x {height} pixels do not show the die alone")

    # Draw a frame round each island
    draws = []
    for low_x, low_y, high_x, high_y in islands.values():
        left = (low_x - MARGIN_UM - die[0]) * scale_x
        right = (high_x + MARGIN_UM - die[0]) * scale_x
        top = (die[3] - high_y - MARGIN_UM) * scale_y
        bottom = (die[3] - low_y + MARGIN_UM) * scale_y
        draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", COLOUR, "-strokewidth", "3", *draws, args.out], check=True)
    print(f"mark_spares: {args.out} written")


if __name__ == "__main__":
    main()
