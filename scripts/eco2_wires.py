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


# Remove a net's wiring at the pins that it lost, then the low wiring that no longer joins anything
# Terminals are the kept pins and the wires above the cut layers. A low piece goes when the terminals stay joined
# as before without it. Some pieces stay in any case: one that touches an upper wire, so that each via up keeps its
# landing wire, and a patch with the wires that it touches, since the router drew it for a rule at that line end.
def cut_net(name, elements, lost, kept, widths, vias):
    shapes = [element_shapes(layer, rest, widths, vias) for _, layer, rest in elements]
    removed = set()
    for index, element_shape in enumerate(shapes):
        for layer, box in element_shape:
            if any(layer == pin_layer and touches(box, pin_box) for pin_layer, pin_box in lost):
                removed.add(index)
    for index in removed:
        for layer, box in shapes[index]:
            if any(layer == pin_layer and touches(box, pin_box) for pin_layer, pin_box in kept):
                fail(f"{name}: a wire on a lost pin also lands on a kept pin")
    top = level(CUT_TOP)

    def joined(first, second):
        return any(layer == other_layer and touches(box, other_box)
                   for layer, box in first for other_layer, other_box in second)

    upper = {index for index, element_shape in enumerate(shapes) if any(level(layer) > top for layer, _ in element_shape)}
    patches = {index for index, (_, _, rest) in enumerate(elements) if "RECT" in rest} - removed
    guarded = {index for index in range(len(shapes)) if index not in removed and
               any(joined(shapes[index], shapes[other]) for other in upper | patches)} | patches
    pins = [[shape] for shape in kept]

    # Groups of terminals that the remaining wiring joins
    def partition(left):
        nodes = [("element", index) for index in sorted(left)] + [("pin", index) for index in range(len(pins))]
        parent = {node: node for node in nodes}

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        def geometry(node):
            return shapes[node[1]] if node[0] == "element" else pins[node[1]]

        for first in range(len(nodes)):
            for second in range(first + 1, len(nodes)):
                if joined(geometry(nodes[first]), geometry(nodes[second])):
                    parent[find(nodes[first])] = find(nodes[second])
        groups = collections.defaultdict(set)
        for node in nodes:
            if node[0] == "pin" or node[1] in upper or node[1] in guarded:
                groups[find(node)].add(node)
        return sorted(sorted(group) for group in groups.values())

    left = set(range(len(shapes))) - removed
    reference = partition(left)
    changed = True
    while changed:
        changed = False
        for index in sorted(left):
            if index in upper or index in guarded:
                continue
            if partition(left - {index}) == reference:
                left.discard(index)
                removed.add(index)
                changed = True
    return [element for index, element in enumerate(elements) if index not in removed], \
        collections.Counter(elements[index][1] + ("" if len(shapes[index]) == 1 else " via") for index in removed)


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
        if old != "-":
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
        elif name.startswith("eco2_"):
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
    missing = [name for name in blocks if name.startswith("eco2_") and name not in routed]
    if missing:
        fail(f"new nets without wiring: {missing}")
    print(f"spliced the wiring of {len(taps)} tap nets and {len(spliced - set(taps.values()))} new nets into {len(spliced)} nets: "
          + ", ".join(f"{count} {layer}" for layer, count in sorted(added.items())))
    body = head + "".join(blocks.values())
    open(arguments.out, "w").write(text[:span["NETS"][0]] + body + text[span["NETS"][1]:])
    print(f"wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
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
    arguments = parser.parse_args()
    if arguments.command == "cut":
        cut(arguments)
    elif arguments.command == "splice":
        splice(arguments)


if __name__ == "__main__":
    main()
