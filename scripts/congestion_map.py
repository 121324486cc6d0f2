#!/usr/bin/env python3
"""Routing congestion map from the global route guides"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
MACRO_LEFS = ["fakeram7_256x256.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_LAYERS = {"M1", "M2", "M3", "M4"}
STRAP_LAYERS = {"M5", "M6", "M7"}
LEVELS = (0.8, 0.9, 1.0)
IMAGE_WIDTH = 800
LEGEND_TOP = 60
LABEL_FONT = "DejaVu-Sans"

# Heat colours by use, from dark blue through green and yellow to red at 100%
COLOURS = [(0.0, (0, 0, 90)), (0.3, (0, 80, 220)), (0.55, (0, 170, 70)),
           (0.8, (240, 220, 0)), (1.0, (220, 0, 0))]
MACRO_GREY = (190, 190, 190)


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_directions(path):
    """Return the preferred direction, H or V, of each routing layer"""
    directions = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and line.startswith("LAYER"):
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "DIRECTION":
                directions[layer] = "H" if words[1] == "HORIZONTAL" else "V"
    return directions


def read_macro_sizes(lef_dir):
    """Return the width and height in um of each macro in the macro LEFs"""
    sizes = {}
    for name in MACRO_LEFS:
        path = os.path.join(lef_dir, name)
        if not os.path.isfile(path):
            fail(f"macro LEF {path} is missing")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Return the units, die, tracks, macros and power straps of a DEF"""
    units = 1000
    die = None
    tracks = {}
    macros = []
    straps = []
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    stripe = re.compile(r"(?:NEW|ROUTED)\s+(M\d+)\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "TRACKS":
                    pattern = (int(words[2]), int(words[4]), int(words[6]))
                    tracks.setdefault(words[8], {"X": set(), "Y": set()})[words[1]].add(pattern)
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)), int(match.group(4))
                    macros.append((match.group(1), (x, y, x + round(width * units), y + round(height * units))))
            else:
                match = stripe.search(line)
                if match and match.group(1) in STRAP_LAYERS and int(match.group(2)) > 0:
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = int(match.group(2)) // 2
                    straps.append((match.group(1), (min(x1, x2) - half, min(y1, y2) - half,
                                                    max(x1, x2) + half, max(y1, y2) + half)))
    if die is None:
        fail(f"{path}: no DIEAREA")
    return units, die, tracks, macros, straps


def read_guides(path):
    """Return each layer's guide boxes, without the boxes that a box of the same net holds"""
    boxes = {layer: [] for layer in LAYERS}
    nets = 0
    net = {}

    def close_net():
        for layer, rects in net.items():
            rects.sort(key=lambda rect: (rect[0] - rect[2]) * (rect[3] - rect[1]))
            kept = []
            for rect in rects:
                if not any(k[0] <= rect[0] and k[1] <= rect[1] and k[2] >= rect[2] and k[3] >= rect[3] for k in kept):
                    kept.append(rect)
            boxes[layer].extend(kept)
        net.clear()

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                if words[4] in boxes:
                    net.setdefault(words[4], []).append(tuple(int(word) for word in words[:4]))
            elif words == [")"]:
                close_net()
                nets += 1
    close_net()
    return nets, boxes


def edges(low, high, step):
    """Return the bin edges from low to high, the last bin clipped"""
    result = list(range(low, high, step))
    result.append(high)
    return result


def count_tracks(patterns, low, high):
    """Return the number of tracks at coordinates in [low, high)"""
    total = 0
    for start, count, step in patterns:
        first = max(0, -((start - low) // step))
        last = min(count, -((start - high) // step))
        total += max(0, last - first)
    return total


def overlap(low1, high1, low2, high2):
    return max(0, min(high1, high2) - max(low1, low2))


def bin_range(bin_edges, low, high):
    """Return the indices of the bins that [low, high) overlaps"""
    step = bin_edges[1] - bin_edges[0]
    first = max(0, (low - bin_edges[0]) // step)
    last = min(len(bin_edges) - 2, (high - 1 - bin_edges[0]) // step)
    return range(first, last + 1)


def layer_capacity(patterns, horizontal, blockages, x_edges, y_edges):
    """Return the free tracks of one layer in each bin, counting a partly blocked track by its free length"""
    columns = len(x_edges) - 1
    rows = len(y_edges) - 1
    capacity = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            if horizontal:
                capacity[row][column] = count_tracks(patterns, y_edges[row], y_edges[row + 1])
            else:
                capacity[row][column] = count_tracks(patterns, x_edges[column], x_edges[column + 1])

    # Subtract the blocked track lengths
    for x1, y1, x2, y2 in blockages:
        for row in bin_range(y_edges, y1, y2):
            for column in bin_range(x_edges, x1, x2):
                bottom, top = y_edges[row], y_edges[row + 1]
                left, right = x_edges[column], x_edges[column + 1]
                if horizontal:
                    blocked = count_tracks(patterns, max(y1, bottom), min(y2, top))
                    blocked *= overlap(x1, x2, left, right) / (right - left)
                else:
                    blocked = count_tracks(patterns, max(x1, left), min(x2, right))
                    blocked *= overlap(y1, y2, bottom, top) / (top - bottom)
                capacity[row][column] = max(0.0, capacity[row][column] - blocked)
    return capacity


def layer_demand(boxes, horizontal, x_edges, y_edges):
    """Return the tracks that the guides of one layer take in each bin"""
    demand = [[0.0] * (len(x_edges) - 1) for _ in range(len(y_edges) - 1)]
    for x1, y1, x2, y2 in boxes:
        # Spread the net's one track evenly across the guide's width
        across = (y2 - y1) if horizontal else (x2 - x1)
        for row in bin_range(y_edges, y1, y2):
            bottom, top = y_edges[row], y_edges[row + 1]
            height = overlap(y1, y2, bottom, top)
            for column in bin_range(x_edges, x1, x2):
                left, right = x_edges[column], x_edges[column + 1]
                width = overlap(x1, x2, left, right)
                along = (right - left) if horizontal else (top - bottom)
                demand[row][column] += width * height / across / along
    return demand


def colour(ratio):
    if ratio >= COLOURS[-1][0]:
        return COLOURS[-1][1]
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if ratio < high:
            mix = (max(ratio, 0.0) - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def write_image(path, ratio, die, x_edges, y_edges, macros):
    """Write the heat map with the macros and a colour bar as PNG"""
    scale = IMAGE_WIDTH / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    step = x_edges[1] - x_edges[0]
    column_of = [min(len(x_edges) - 2, int((die[0] + (px + 0.5) / scale - x_edges[0]) // step))
                 for px in range(IMAGE_WIDTH)]
    colours = [[colour(value) for value in row] for row in ratio]

    # Paint the bins
    pixels = []
    for py in range(height):
        y = die[3] - (py + 0.5) / scale
        row = min(len(y_edges) - 2, int((y - y_edges[0]) // step))
        pixels.append([colours[row][column] for column in column_of])

    # Tint the macros and draw their outlines
    for _, (x1, y1, x2, y2) in macros:
        left = max(0, round((x1 - die[0]) * scale))
        right = min(IMAGE_WIDTH - 1, round((x2 - die[0]) * scale) - 1)
        top = max(0, round((die[3] - y2) * scale))
        bottom = min(height - 1, round((die[3] - y1) * scale) - 1)
        for py in range(top, bottom + 1):
            for px in range(left, right + 1):
                if min(py - top, bottom - py, px - left, right - px) < 2:
                    pixels[py][px] = MACRO_GREY
                else:
                    pixels[py][px] = tuple((3 * a + b) // 4 for a, b in zip(pixels[py][px], MACRO_GREY))

    # Add the colour bar from 0 to 125%
    black = (0, 0, 0)
    pixels.extend([[black] * IMAGE_WIDTH for _ in range(10)])
    bar = [colour(1.25 * px / (IMAGE_WIDTH - 1)) for px in range(IMAGE_WIDTH)]
    pixels.extend([list(bar) for _ in range(18)])
    pixels.extend([[black] * IMAGE_WIDTH for _ in range(LEGEND_TOP - 28)])

    with tempfile.NamedTemporaryFile(suffix=".ppm", dir=os.path.dirname(os.path.abspath(path)), delete=False) as handle:
        handle.write(b"P6 %d %d 255\n" % (IMAGE_WIDTH, len(pixels)))
        handle.write(b"".join(bytes(value for pixel in row for value in pixel) for row in pixels))
        ppm = handle.name

    # Label the colour bar and convert
    labels = []
    for percent in (0, 25, 50, 75, 100, 125):
        px = round(percent / 125 * (IMAGE_WIDTH - 1))
        px = min(max(px - 14, 2), IMAGE_WIDTH - 44)
        labels += ["-annotate", f"+{px}+{height + 32}", f"{percent}%"]
    command = ["convert", ppm, "-font", LABEL_FONT, "-fill", "white", "-pointsize", "14", "-gravity", "NorthWest"] + labels + [path]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    finally:
        os.remove(ppm)
    if result.returncode != 0:
        fail(f"convert failed: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="guide file written by write_guides")
    parser.add_argument("def_file", metavar="def", help="DEF of the same global route")
    parser.add_argument("-o", "--output", default="congestion.png", help="PNG to write")
    parser.add_argument("--bin", type=float, default=5.4, help="bin size in um")
    parser.add_argument("--combine", choices=("direction", "layer"), default="direction",
                        help="use of a bin: worse of the horizontal and vertical sums, or the worst layer")
    parser.add_argument("--lef-dir", default=LEF_DIR, help="kit LEF directory")
    args = parser.parse_args()

    for path in (args.guides, args.def_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    tech = os.path.join(args.lef_dir, TECH_LEF)
    if not os.path.isfile(tech):
        fail(f"technology LEF {tech} is missing")

    # Read the kit and the DEF
    directions = read_directions(tech)
    sizes = read_macro_sizes(args.lef_dir)
    print(f"reading {args.def_file}", flush=True)
    units, die, tracks, macros, straps = read_def(args.def_file, sizes)
    print(f"  die {die[2] / units:.1f} x {die[3] / units:.1f} um, {len(macros)} macros, {len(straps)} straps",
          flush=True)
    for layer in LAYERS:
        if layer not in directions or layer not in tracks:
            fail(f"no direction or TRACKS for {layer}")

    # Read the guides
    print(f"reading {args.guides}", flush=True)
    nets, boxes = read_guides(args.guides)
    total = sum(len(layer_boxes) for layer_boxes in boxes.values())
    if total == 0:
        fail(f"{args.guides}: no guide on {LAYERS[0]}-{LAYERS[-1]} parsed")
    print(f"  {nets} nets, {total} guide boxes on {LAYERS[0]}-{LAYERS[-1]}", flush=True)

    # Estimate demand and capacity per layer
    step = round(args.bin * units)
    x_edges = edges(die[0], die[2], step)
    y_edges = edges(die[1], die[3], step)
    print(f"estimating on {len(x_edges) - 1} x {len(y_edges) - 1} bins of {args.bin} um", flush=True)
    demand = {}
    capacity = {}
    for layer in LAYERS:
        horizontal = directions[layer] == "H"
        blockages = [rect for strap_layer, rect in straps if strap_layer == layer]
        patterns = tracks[layer]["Y" if horizontal else "X"]
        pitch = min(pattern[2] for pattern in patterns)
        # Widen each strap by half a pitch a side, since a track that close cannot hold a wire.
        blockages = [(x1 - pitch // 2, y1 - pitch // 2, x2 + pitch // 2, y2 + pitch // 2) for x1, y1, x2, y2 in blockages]
        if layer in MACRO_LAYERS:
            blockages += [rect for _, rect in macros]
        capacity[layer] = layer_capacity(patterns, horizontal, blockages, x_edges, y_edges)
        demand[layer] = layer_demand(boxes[layer], horizontal, x_edges, y_edges)
        print(f"  {layer} {directions[layer]} {len(boxes[layer])} boxes", flush=True)

    # Combine the layers
    # By default the demand and the capacity are summed over the layers of each direction, and a bin
    # shows the worse direction, because the router can move a wire to any layer of its direction.
    # A direction or layer with less than one free track in a bin is left out there.
    rows = len(y_edges) - 1
    columns = len(x_edges) - 1
    if args.combine == "direction":
        groups = [(name, [layer for layer in LAYERS if directions[layer] == name[0].upper()])
                  for name in ("horizontal", "vertical")]
    else:
        groups = [(layer, [layer]) for layer in LAYERS]
    ratio = [[0.0] * columns for _ in range(rows)]
    worst_group = [[""] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            for name, group in groups:
                free = sum(capacity[layer][row][column] for layer in group)
                if free < 1.0:
                    continue
                value = sum(demand[layer][row][column] for layer in group) / free
                if value > ratio[row][column]:
                    ratio[row][column] = value
                    worst_group[row][column] = name

    # Write the map
    write_image(args.output, ratio, die, x_edges, y_edges, macros)
    print(f"wrote {args.output}", flush=True)

    # Summarize
    values = [value for row in ratio for value in row]
    print(f"summary of {len(values)} bins of {args.bin} um, {args.combine} use")
    for level in LEVELS:
        over = sum(1 for value in values if value > level)
        print(f"  bins over {level:.0%}: {over} ({over / len(values):.1%})")
    worst = max(values)
    row, column = divmod(values.index(worst), columns)
    print(f"  worst bin ({x_edges[column] / units:.1f}, {y_edges[row] / units:.1f}) "
          f"({x_edges[column + 1] / units:.1f}, {y_edges[row + 1] / units:.1f}) um: "
          f"{worst:.0%} ({worst_group[row][column]})")
    uses = []
    for layer in LAYERS:
        used = sum(map(sum, demand[layer]))
        free = sum(map(sum, capacity[layer]))
        uses.append(f"{layer} {used / free:.1%}" if free else f"{layer} -")
    print("  mean use " + ", ".join(uses))


if __name__ == "__main__":
    main()
