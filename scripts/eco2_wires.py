#!/usr/bin/env python3
"""Wire edits of the metal-only ECO on a routed DEF: cut old wires at moved pins, splice new routes, list changed layers."""

import argparse
import collections
import re
import sys

LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
# Cut wires only on the layers that the ECO routes; shapes above stay as they are
CUT_TOP = "M3"


def fail(message):
    print(f"eco2_wires: FAIL {message}")
    sys.exit(1)


# LEF: layer widths, via shapes and the pins of cell masters
def read_lef(paths, units):
    widths, vias, macros = {}, {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)", match.group(2), re.M)
            if width:
                widths[match.group(1)] = round(float(width.group(1)) * units)
        for match in re.finditer(r"^VIA (\w+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            shapes, layer = [], None
            for line in match.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (round(float(v) * units) for v in words[1:5])
                    shapes.append((layer, (x1, y1, x2, y2)))
            vias[match.group(1)] = shapes
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                shapes, layer = [], None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, tuple(round(float(v) * units) for v in words[1:5])))
                pins[pin.group(1)] = shapes
            macros[match.group(1)] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units), pins)
    return widths, vias, macros


# DEF sections by name
def sections(text):
    found = {}
    for name in ("VIAS", "COMPONENTS", "NETS"):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            fail(f"the DEF has no {name} section")
        end = text.index(f"\nEND {name}", start.start())
        found[name] = (start.end(), end)
    return found


def def_vias(text, span):
    vias = {}
    for line in text[span[0]:span[1]].split(";"):
        words = line.split()
        if words[:1] != ["-"]:
            continue
        shapes = [(m.group(1), tuple(int(v) for v in m.group(2, 3, 4, 5)))
                  for m in re.finditer(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)]
        if shapes:
            vias[words[1]] = shapes
    return vias


def components(text, span):
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text[span[0]:span[1]], re.M):
        placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return placed


# Pin shapes of an instance in die coordinates
def pin_shapes(macros, placed, instance, pin):
    master, x, y, orient = placed[instance]
    width, height, pins = macros[master]
    shapes = []
    for layer, (x1, y1, x2, y2) in pins[pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            fail(f"orientation {orient} of {instance}")
        shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
    return shapes


# NETS: one block of text for each net, in order
def net_blocks(text, span):
    body = text[span[0]:span[1]]
    starts = [m.start() for m in re.finditer(r"^    - ", body, re.M)]
    blocks = collections.OrderedDict()
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(body)
        block = body[start:end]
        blocks[block.split()[1].replace("\\", "")] = block
    return body[:starts[0]] if starts else body, blocks


ELEMENT = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\w+) (.*?)(;?)\s*$")


# Split a net's block into its head, its wiring elements and its tail
def split_block(block):
    lines = block.rstrip("\n").split("\n")
    head, elements = [], []
    for line in lines:
        match = ELEMENT.match(line)
        if match:
            elements.append([match.group(2), match.group(3), match.group(4).strip()])
        else:
            if elements:
                fail(f"unparsed wiring line: {line.strip()}")
            head.append(line)
    closed = block.rstrip().endswith(";")
    if not closed:
        fail(f"net block without its closing semicolon: {lines[0].strip()}")
    if elements:
        last = elements[-1]
        last[2] = last[2].rstrip(";").strip()
    else:
        head[-1] = head[-1].rstrip().rstrip(";").rstrip()
    return head, elements


def join_block(head, elements):
    lines = list(head)
    for index, (kind, layer, rest) in enumerate(elements):
        lead = "      + ROUTED" if index == 0 else "      NEW"
        lines.append(f"{lead} {layer} {rest}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


# Shapes of one wiring element: (layer, box) pairs
def element_shapes(layer, rest, widths, vias):
    points, previous = [], None
    for match in POINT.finditer(rest):
        x = previous[0] if match.group(1) == "*" else int(match.group(1))
        y = previous[1] if match.group(2) == "*" else int(match.group(2))
        previous = (x, y)
        points.append((x, y, match.group(3)))
    tail = POINT.sub("", rest).split()
    shapes = []
    if "RECT" in rest:
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        x, y = points[0][:2]
        dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
        return [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
    if len(points) == 2:
        (x1, y1, e1), (x2, y2, e2) = points
        half = widths[layer] // 2
        ext1 = half if e1 is None else int(e1)
        ext2 = half if e2 is None else int(e2)
        if x1 == x2:
            low, high = (y1, ext1), (y2, ext2)
            if low[0] > high[0]:
                low, high = high, low
            shapes.append((layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])))
        elif y1 == y2:
            low, high = (x1, ext1), (x2, ext2)
            if low[0] > high[0]:
                low, high = high, low
            shapes.append((layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)))
        else:
            fail(f"diagonal wire {layer} {rest}")
        tail = [word for word in tail if word not in ("MASK",) and not word.isdigit()]
        if tail:
            fail(f"unparsed wire element {layer} {rest}")
        return shapes
    if len(points) == 1:
        names = [word for word in tail if word not in ("MASK",) and not word.isdigit()]
        if len(names) != 1 or names[0] not in vias:
            fail(f"unparsed via element {layer} {rest}")
        x, y = points[0][:2]
        return [(via_layer, (x + a, y + b, x + c, y + d)) for via_layer, (a, b, c, d) in vias[names[0]]]
    fail(f"unparsed wiring element {layer} {rest}")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def level(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


# Centre-line points of one wiring element, as the router joins them: (layer, x, y, side)
# A wire joins at its two ends and along its length, a via at its point on each of its two metals, and a patch at
# its anchor point.
def element_points(layer, rest, vias):
    points, previous = [], None
    for match in POINT.finditer(rest):
        x = previous[0] if match.group(1) == "*" else int(match.group(1))
        y = previous[1] if match.group(2) == "*" else int(match.group(2))
        previous = (x, y)
        points.append((x, y))
    if "RECT" in rest:
        return "patch", layer, [points[0]]
    if len(points) == 2:
        return "wire", layer, points
    names = [word for word in POINT.sub("", rest).split() if word != "MASK" and not word.isdigit()]
    metals = sorted({via_layer for via_layer, _ in vias[names[0]] if via_layer.startswith("M")}, key=level)
    return "via", metals, points


def on_wire(point, ends):
    (x1, y1), (x2, y2) = ends
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Remove a net's wiring at the pins that it lost, then the dead ends that this leaves on the low layers
# A dead end joins the rest on one side at most and lands on no kept pin. Some pieces stay in any case: a shape
# above the cut layers, a piece that joins one, so that each via up keeps its landing wire, and a patch that still
# joins its wire, since the router drew it for a rule at that line end.
def cut_net(name, elements, lost, kept, widths, vias):
    parts = [element_points(layer, rest, vias) for _, layer, rest in elements]
    top = level(CUT_TOP)

    # Places where an element joins: (layer, x, y) for each side
    def places(part):
        kind, layer, points = part
        if kind == "via":
            return [(metal, points[0][0], points[0][1]) for metal in layer]
        if kind == "patch":
            return [(layer, points[0][0], points[0][1])]
        return [(layer, x, y) for x, y in points]

    def meets(index, other):
        kind, layer, points = parts[index]
        other_kind, other_layer, other_points = parts[other]
        found = set()
        for place in places(parts[index]):
            for other_place in places(parts[other]):
                if place == other_place:
                    found.add(place)
            if other_kind == "wire" and place[0] == other_layer and on_wire(place[1:], other_points):
                found.add(place)
        if kind == "wire":
            for other_place in places(parts[other]):
                if other_place[0] == layer and on_wire(other_place[1:], points):
                    found.add(other_place)
        return found

    def on_pins(index, pins):
        return any(place[0] == pin_layer and inside(place[1:], box)
                   for place in places(parts[index]) for pin_layer, box in pins)

    removed = {index for index in range(len(parts)) if on_pins(index, lost)}
    for index in removed:
        if on_pins(index, kept):
            fail(f"{name}: a wire on a lost pin also lands on a kept pin")
    upper = {index for index, (kind, layer, _) in enumerate(parts)
             if any(level(metal) > top for metal in (layer if kind == "via" else [layer]))}
    changed = True
    while changed:
        changed = False
        for index in range(len(parts)):
            if index in removed or index in upper:
                continue
            pinned = on_pins(index, kept)
            sides = set()
            for other in range(len(parts)):
                if other != index and other not in removed:
                    joins = meets(index, other)
                    if joins and other in upper:
                        sides.add("upper")
                    sides |= joins
            if "upper" in sides:
                continue
            if parts[index][0] == "patch" and sides:
                continue
            # A via on a kept pin stays while it joins a wire; one that joins nothing else is a lone pad
            if pinned and (parts[index][0] != "via" or sides):
                continue
            if len(sides) <= 1:
                removed.add(index)
                changed = True
    return [element for index, element in enumerate(elements) if index not in removed], \
        collections.Counter(elements[index][1] + (" via" if parts[index][0] == "via" else "") for index in removed)


def read_table(path):
    rows = []
    for line in open(path):
        line = line.rstrip("\n")
        if not line or line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"spare table line with {len(fields)} fields: {line}")
        rows.append(fields)
    if not rows:
        fail("the spare table has no rows")
    return rows


def cut(arguments):
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, vias, macros = read_lef(arguments.lef, units)
    span = sections(text)
    vias.update(def_vias(text, span["VIAS"]))
    placed = components(text, span["COMPONENTS"])
    rows = read_table(arguments.table)
    lost = collections.defaultdict(list)
    for instance, pin, old, new in rows:
        if old not in ("-", new):
            lost[old].append((instance, pin))
    head, blocks = net_blocks(text, span["NETS"])
    for net, pins in lost.items():
        if net not in blocks:
            fail(f"no net {net} in the DEF")
        block_head, elements = split_block(blocks[net])
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(block_head))
        members = [(instance.replace("\\", ""), pin) for instance, pin in members]
        for instance, pin in pins:
            if (instance, pin) in members:
                fail(f"{instance}/{pin} is still on {net}: cut the wires of the changed netlist")
        lost_shapes = [shape for instance, pin in pins for shape in pin_shapes(macros, placed, instance, pin)]
        kept_shapes = [shape for instance, pin in members if instance != "PIN"
                       for shape in pin_shapes(macros, placed, instance, pin)]
        kept_elements, removed = cut_net(net, elements, lost_shapes, kept_shapes, widths, vias)
        print(f"cut {net}: {len(elements) - len(kept_elements)} of {len(elements)} wiring elements removed "
              f"({', '.join(f'{count} {layer}' for layer, count in sorted(removed.items()))})")
        if len(kept_elements) == len(elements):
            fail(f"{net}: no wire lands on a lost pin")
        blocks[net] = join_block(block_head, kept_elements) if kept_elements else join_block(block_head, [])
    body = head + "".join(blocks.values())
    open(arguments.out, "w").write(text[:span["NETS"][0]] + body + text[span["NETS"][1]:])
    print(f"wrote {arguments.out}")


def splice(arguments):
    text = open(arguments.def_file).read()
    span = sections(text)
    head, blocks = net_blocks(text, span["NETS"])
    routed_text = open(arguments.routed).read()
    routed_head, routed = net_blocks(routed_text, sections(routed_text)["NETS"])
    taps = {}
    for line in open(arguments.taps):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "tap":
            taps[fields[0]] = fields[1]
    if not taps:
        fail("the tap list is empty")
    added = collections.Counter()
    spliced = set()
    for name, block in routed.items():
        block_head, elements = split_block(block)
        if name in taps:
            target = taps[name]
        elif name.startswith(arguments.prefix):
            target = name
        elif elements:
            fail(f"the routed scratch layout has regular wiring on {name}, a net that the change holds")
        else:
            continue
        if not elements:
            fail(f"{name} has no wiring in the routed scratch layout")
        if target not in blocks:
            fail(f"no net {target} in {arguments.def_file}")
        target_head, target_elements = split_block(blocks[target])
        pins = set(re.findall(r"\( (\S+ \S+) \)", " ".join(block_head)))
        target_pins = set(re.findall(r"\( (\S+ \S+) \)", " ".join(target_head)))
        if not pins <= target_pins:
            fail(f"{name} has pins that {target} lacks: {sorted(pins - target_pins)}")
        if name == target and target_elements:
            fail(f"the new net {name} is already routed in {arguments.def_file}")
        blocks[target] = join_block(target_head, target_elements + elements)
        spliced.add(target)
        for _, layer, rest in elements:
            added[layer + (" via" if len(POINT.findall(rest)) == 1 and "RECT" not in rest else "")] += 1
    missing = [name for name in blocks if name.startswith(arguments.prefix) and name not in routed]
    if missing:
        fail(f"new nets without wiring: {missing}")
    print(f"spliced the wiring of {len(taps)} tap nets and {len(spliced - set(taps.values()))} new nets into {len(spliced)} nets: "
          + ", ".join(f"{count} {layer}" for layer, count in sorted(added.items())))
    body = head + "".join(blocks.values())
    open(arguments.out, "w").write(text[:span["NETS"][0]] + body + text[span["NETS"][1]:])
    print(f"wrote {arguments.out}")


def masks(arguments):
    counts = {}
    nets = {}
    for side, path in (("before", arguments.before), ("after", arguments.after)):
        text = open(path).read()
        span = sections(text)
        vias = def_vias(text, span["VIAS"])
        _, blocks = net_blocks(text, span["NETS"])
        nets[side] = {}
        for name, block in blocks.items():
            _, elements = split_block(block)
            nets[side][name] = collections.Counter(f"{layer} {rest}" for _, layer, rest in elements)
        counts[side] = vias
    tech_vias = read_lef(arguments.lef, 1000)[1]
    layers = collections.Counter()
    changed_nets = []
    for name in sorted(set(nets["before"]) | set(nets["after"])):
        before = nets["before"].get(name, collections.Counter())
        after = nets["after"].get(name, collections.Counter())
        if before == after:
            continue
        changed_nets.append(name)
        for element in (before - after) + (after - before):
            layer, rest = element.split(" ", 1)
            names = [word for word in POINT.sub("", rest).split() if word not in ("MASK", "RECT") and not word.isdigit()
                     and not word.startswith("(") and not word.startswith("-")]
            if names and "RECT" not in rest:
                shapes = tech_vias.get(names[0]) or counts["after"].get(names[0]) or counts["before"].get(names[0])
                if not shapes:
                    fail(f"unknown via {names[0]}")
                for via_layer in {via_layer for via_layer, _ in shapes}:
                    layers[via_layer] += 1
            else:
                layers[layer] += 1
    ordered = sorted(layers, key=level)
    print(f"nets whose wiring changed: {len(changed_nets)}")
    for name in changed_nets:
        print(f"  {name}")
    print("shapes added or removed by layer: " + ", ".join(f"{layer} {layers[layer]}" for layer in ordered))
    print("mask list: " + " ".join(ordered))
    untouched = [layer for layer in LAYER_ORDER if layer not in layers]
    print("untouched layers: " + " ".join(untouched))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # The prefix of the nets that a change creates: eco2_ for release 1.4, eco3_ for release 1.5
    parser.add_argument("--prefix", default="eco2_")
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut", help="remove the wires that land on pins which left their net")
    cut_parser.add_argument("--def", dest="def_file", required=True)
    cut_parser.add_argument("--table", required=True)
    cut_parser.add_argument("--lef", action="append", required=True)
    cut_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice", help="add the wiring of the new and tap nets from the routed scratch layout")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--taps", required=True)
    splice_parser.add_argument("--out", required=True)
    masks_parser = commands.add_parser("masks", help="list the nets and layers whose wiring differs between two DEFs")
    masks_parser.add_argument("--before", required=True)
    masks_parser.add_argument("--after", required=True)
    masks_parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    if arguments.command == "masks":
        masks(arguments)
    elif arguments.command == "cut":
        cut(arguments)
    elif arguments.command == "splice":
        splice(arguments)


if __name__ == "__main__":
    main()
