#!/usr/bin/env python3
"""Placed design against the floorplan and scan targets."""
import argparse
import collections
import os
import re
import sys

import spare_table

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
# Floorplan targets of each layout: starting utilization in % and die area in um2
# Release 1.0 (and its ECO) was sized at 56%; the derivative prach_dense at 64% (doc/floorplan.rst).
TARGETS = {
    "release": {"utilization": 56.0, "die_area": 53740.6},
    "dense": {"utilization": 64.0, "die_area": 47149.1},
}
UTILIZATION_TOLERANCE = 1.0
DIE_AREA_TOLERANCE = 40.0
HALO = 2.0
CHAINS = 16
RING_CHAIN = 15

# Expected orientation of each macro, by instance name
ORIENTATION = {
    "fir_mem": "FN",
    "cap_mem_b0p0": "FN",
    "cap_mem_b0p1": "FN",
    "prod_mem": "N",
    "cap_mem_b1p0": "N",
    "cap_mem_b1p1": "N",
    "pdp_mem0": "FN",
    "pdp_mem1": "FN",
}

# Edge of each port group
SIDES = [
    (r"smp_", "west"),
    (r"rpt_", "east"),
    (r"ring_", "north"),
    (r"(core_clk|core_rst_n|scan_clk|test_mode|scan_en|scan_in|scan_out)\b", "south"),
]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Spare cells of the derivative by kind: master, count, and the largest distance in um from any standard cell
# to the nearest spare of that kind (doc/spares.rst)
SPARE_ISLANDS = 122
SPARES = {
    "flop": ("SDFHx1_ASAP7_75t_L", 2),
    "mux": ("AO22x1_ASAP7_75t_L", 1),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "inv": ("INVx1_ASAP7_75t_L", 2),
    "buf2": ("BUFx2_ASAP7_75t_L", 1),
    "buf4": ("BUFx4_ASAP7_75t_L", 1),
    "tie": ("TIELOx1_ASAP7_75t_R", 3),
}
SPARE_REACH = 20.0
SPARE_BIN = 10.0
# Pin channel beyond each macro's halo, and the band round the ring region's south edge that holds no spare: the
# region as shares of the core, and the band's reach below, above and beside its south edge in um
CHANNEL = 6.0
RING_REGION = (0.55, 0.82, 0.66, 1.0)
RING_BAND = (10.0, 6.0, 4.0)
# Zones of the likely fixes, as shares of the core (left, bottom, right, top)
ZONES = [
    ("whole core", (0.0, 0.0, 1.0, 1.0)),
    ("detector and report queue", (0.93, 0.0, 1.0, 1.0)),
    ("combiner", (0.58, 0.34, 0.93, 0.58)),
    ("ring region", RING_REGION),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def read_lef_sizes():
    sizes = {}
    for name in os.listdir(LEF_DIR):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(LEF_DIR, name)) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    if not sizes:
        sys.exit(f"check_placed: no cell sizes in {LEF_DIR}")
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + 0.27 * count_y))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1)] = (match.group(2), None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, _, layer, x, y = match.groups()
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            pins[name] = (layer, int(x) / units, int(y) / units, use.group(1) if use else "SIGNAL")
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        # Read the connections alone, ahead of the first option, since routed wires hold points in parentheses too
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return die, rows, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


def core_of(floorplan_def):
    _, rows, _, _, _ = read_def(floorplan_def)
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_floorplan(failures, floorplan_def, sizes, targets):
    print(f"check_placed: floorplan {floorplan_def}")
    die, rows, components, _, _ = read_def(floorplan_def)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, *_rest) in components.items():
        if master not in sizes:
            failures.check(False, f"no size for {master} of {name}")
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    print(f"  utilization {utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    target = targets["utilization"]
    failures.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.2f}% is not {target} +/- {UTILIZATION_TOLERANCE}")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {die_area:.1f} um2")
    failures.check(abs(die_area - targets["die_area"]) <= DIE_AREA_TOLERANCE,
                   f"die area {die_area:.1f} um2 is not {targets['die_area']} +/- {DIE_AREA_TOLERANCE}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    print(f"  aspect {aspect:.3f}")
    failures.check(abs(aspect - 1.3) <= 0.02, f"aspect {aspect:.3f} is not 1.3")


def check_placed(failures, placed_def, sizes):
    print(f"check_placed: placed design {placed_def}")
    die, rows, components, pins, nets = read_def(placed_def)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Macros: orientation, place, halo
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            macros[name] = (x, y, x + width, y + height, orient)
    failures.check(len(macros) == 8, f"{len(macros)} macros placed, expected 8")
    for key, expected in ORIENTATION.items():
        found = [name for name in macros if key in unescape(name)]
        if not failures.check(len(found) == 1, f"{len(found)} macros named like {key}"):
            continue
        orient = macros[found[0]][4]
        print(f"  macro {key}: {orient}")
        failures.check(orient == expected, f"macro {key} is {orient}, expected {expected}")

    # Keep standard cells out of the halos
    intruders = 0
    for name, (master, x, y, _) in components.items():
        if x is None or master.startswith(("fakeram", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        for box in macros.values():
            if x < box[2] + HALO and x + width > box[0] - HALO and y < box[3] + HALO and y + height > box[1] - HALO:
                intruders += 1
                break
    print(f"  cells inside a macro halo: {intruders}")
    failures.check(intruders == 0, f"{intruders} cells inside a {HALO} um macro halo")

    # Pins on the edges of their interfaces
    core_clk_x = None
    for name, (layer, x, y, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        bare = unescape(name)
        side = {0.0: "west"}.get(round(x, 3))
        if abs(x - die_width) < 0.5:
            side = "east"
        elif abs(x) < 0.5:
            side = "west"
        elif abs(y - die_height) < 0.5:
            side = "north"
        elif abs(y) < 0.5:
            side = "south"
        for pattern, expected in SIDES:
            if re.match(pattern, bare):
                failures.check(side == expected, f"pin {bare} is on the {side} edge, expected {expected}")
                break
        else:
            failures.check(False, f"pin {bare} belongs to no interface")
        if bare == "core_clk":
            core_clk_x = x
    west = [box for name, box in macros.items() if "cap_mem_b0" in unescape(name)]
    east = [box for name, box in macros.items() if "cap_mem_b1" in unescape(name)]
    if west and east and failures.check(core_clk_x is not None, "no core_clk pin"):
        inside = west[0][2] < core_clk_x < east[0][0]
        print(f"  core_clk at x = {core_clk_x:.2f} um")
        failures.check(inside, f"core_clk at x = {core_clk_x:.2f} um is not below the transform channel")

    # Supply pins on M9
    supply_layers = {layer for layer, _, _, use in pins.values() if use in ("POWER", "GROUND")}
    print(f"  supply pin layers: {sorted(supply_layers)}")
    failures.check(supply_layers == {"M9"}, f"supply pins on {sorted(supply_layers)}, expected M9 alone")
    return components, nets


def check_chains(failures, components, nets):
    print("check_placed: scan chains")
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    drivers = {}
    loads = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in nets.get(net, []) if i == "PIN"]
            for port in ports:
                if port in ("core_clk", "ring_clk", "scan_clk"):
                    return port
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, _ = driver
            master = components[cell][0]
            if master.startswith("ICG"):
                net = net_of.get((cell, "CLK"))
                continue
            inputs = [net_of.get((cell, pin)) for pin in ("A", "A1", "A2", "B", "B1", "B2", "C")]
            functional = [n for n in inputs if n and any(i == "PIN" and p in ("core_clk", "ring_clk") for i, p in nets.get(n, []))]
            if functional:
                return [p for i, p in nets[functional[0]] if i == "PIN"][0]
            net = next((n for n in inputs if n), None)
        return None

    def is_buffer(inst):
        return components.get(inst, ("",))[0].startswith(("BUF", "HB", "INV", "CKINV"))

    def sinks(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if is_buffer(inst) and depth < 32:
                found += sinks(net_of.get((inst, "Y")), depth + 1)
            else:
                found.append((inst, pin))
        return found

    def source_port(net):
        for _ in range(32):
            ports = [unescape(p) for i, p in nets.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None or not is_buffer(driver[0]):
                return None
            net = net_of.get((driver[0], "A"))
        return None

    for index in range(CHAINS):
        net = next((n for n, conns in nets.items() if any(i == "PIN" and unescape(p) == f"scan_in[{index}]" for i, p in conns)), None)
        length = 0
        clocks = set()
        last = None
        gated = False
        while net is not None:
            reached = sinks(net)
            scan_loads = [(i, p) for i, p in reached if p == "SI"]
            gates = [i for i, p in reached if components.get(i, ("",))[0].startswith("AND2")]
            if len(scan_loads) != 1:
                for inst in gates:
                    out = net_of.get((inst, "Y"))
                    drives_port = any(unescape(p) == f"scan_out[{index}]" for i, p in sinks(out) if i == "PIN") or \
                        any(i == "PIN" and unescape(p) == f"scan_out[{index}]" for i, p in nets.get(out, []))
                    enabled = "scan_en" in (source_port(net_of.get((inst, "A"))), source_port(net_of.get((inst, "B"))))
                    gated = gated or (drives_port and enabled)
                break
            last = scan_loads[0][0]
            clocks.add(clock_of(last))
            length += 1
            net = net_of.get((last, "QN"))
        expected = {"ring_clk"} if index == RING_CHAIN else {"core_clk"}
        print(f"  chain {index}: {length} flip-flops, clocks {sorted(c or 'none' for c in clocks)}, scan_out gated {gated}")
        failures.check(length > 0, f"chain {index} is empty")
        failures.check(clocks == expected, f"chain {index} is clocked by {sorted(c or 'none' for c in clocks)}, expected {sorted(expected)}")
        failures.check(gated, f"chain {index} does not leave through an AND with scan_en")
        failures.check(last is None or "first_stage" not in last, f"chain {index} ends on a synchronizer first stage")
    plain = [name for name, (master, *_rest) in components.items() if master.startswith("DFF") and "reset_sync" not in name]
    failures.check(not plain, f"{len(plain)} flip-flops outside the chains, first {plain[:1]}")


def nearest(points, targets):
    """Manhattan distance from each point to its nearest target."""
    if not targets:
        return [float("inf")] * len(points)
    bins = {}
    for x, y in targets:
        bins.setdefault((int(x // SPARE_BIN), int(y // SPARE_BIN)), []).append((x, y))
    distances = []
    for x, y in points:
        bx, by = int(x // SPARE_BIN), int(y // SPARE_BIN)
        best = float("inf")
        ring = 0
        while ring * SPARE_BIN <= best + SPARE_BIN and ring < 100:
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) != ring:
                        continue
                    for tx, ty in bins.get((i, j), ()):
                        best = min(best, abs(tx - x) + abs(ty - y))
            ring += 1
        distances.append(best)
    return distances


def nearest_distances(points, targets):
    """Largest Manhattan distance from any point to its nearest target."""
    worst = 0.0
    worst_point = None
    for point, best in zip(points, nearest(points, targets)):
        if best > worst:
            worst, worst_point = best, point
    return worst, worst_point


def zone_reach(points, targets, boxes):
    """Largest distance to the nearest target, and its point, among the points in each box."""
    worst = [(0.0, None)] * len(boxes)
    for (x, y), best in zip(points, nearest(points, targets)):
        for index, (left, bottom, right, top) in enumerate(boxes):
            if left <= x <= right and bottom <= y <= top and best > worst[index][0]:
                worst[index] = (best, (x, y))
    return worst


def check_spares(failures, components, nets, sizes, core_box, rows=(), used=None):
    print("check_placed: spare cells")
    used = used or {}
    spares = {}
    cells = []
    cell_area = 0.0
    for name, (master, x, y, _) in components.items():
        if x is None or master.startswith(("fakeram",) + PHYSICAL_ONLY) or master not in sizes:
            continue
        width, height = sizes[master]
        match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_\d+", unescape(name))
        if match:
            kind = match.group(2)
            failures.check(kind in SPARES, f"spare {name} is of no planned kind")
            failures.check(SPARES.get(kind, (master,))[0] == master, f"spare {name} is a {master}")
            spares.setdefault(kind, []).append((name, x + width / 2, y + height / 2, width * height))
        else:
            cells.append((x + width / 2, y + height / 2))
            cell_area += width * height
    spare_area = sum(area for entries in spares.values() for *_, area in entries)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"  {sum(len(entries) for entries in spares.values())} spare cells, {spare_area:.1f} um2, "
          f"{share:.2f}% of the other standard cells' {cell_area:.1f} um2")
    if not failures.check(bool(spares), "the layout has no spare cells"):
        return

    # Count each kind, less the used ones after a change in metal, whose reach is reported further down
    used_kinds = collections.Counter(used.values())
    for kind, (master, per_island) in SPARES.items():
        entries = spares.get(kind, [])
        expected = per_island * SPARE_ISLANDS
        if used:
            unused = [entry for entry in entries if unescape(entry[0]) not in used]
            remaining = expected - used_kinds[kind]
            print(f"  {kind:6s} {master:22s} {len(unused):4d} of {remaining:4d} unused, {used_kinds[kind]} used")
            failures.check(len(unused) == remaining, f"{len(unused)} unused spare {kind} cells, expected {remaining}")
            continue
        worst, point = nearest_distances(cells, [(x, y) for _, x, y, _ in entries]) if entries else (float("inf"), None)
        where = f" at ({point[0]:.1f}, {point[1]:.1f})" if point else ""
        print(f"  {kind:6s} {master:22s} {len(entries):4d} of {expected:4d}, farthest cell {worst:5.1f} um{where}")
        failures.check(len(entries) == expected, f"{len(entries)} spare {kind} cells, expected {expected}")
        if kind != "tie":
            failures.check(worst <= SPARE_REACH, f"a cell lies {worst:.1f} um from the nearest spare {kind}, limit {SPARE_REACH}")

    # Keep them out of the halos, pin channels and the ring region's south edge
    keepouts = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            low_x, high_x = x - HALO, x + width + HALO
            if orient == "FN":
                high_x += CHANNEL
            else:
                low_x -= CHANNEL
            keepouts.append((f"halo or pin channel of {unescape(name)}", low_x, y - HALO, high_x, y + height + HALO))
    core = core_box
    width, height = core[2] - core[0], core[3] - core[1]
    ring = [core[0] + RING_REGION[0] * width, core[1] + RING_REGION[1] * height, core[0] + RING_REGION[2] * width]
    below, above, beside = RING_BAND
    keepouts.append(("ring region's south edge", ring[0] - beside, ring[1] - below, ring[2] + beside, ring[1] + above))
    inside = 0
    for kind, entries in spares.items():
        for name, x, y, _ in entries:
            master = components[name][0]
            cell_width, cell_height = sizes[master]
            left, bottom = x - cell_width / 2, y - cell_height / 2
            for what, low_x, low_y, high_x, high_y in keepouts:
                if left < high_x and left + cell_width > low_x and bottom < high_y and bottom + cell_height > low_y:
                    inside += 1
                    failures.check(False, f"spare {name} lies in the {what}")
                    break
    print(f"  spares in a halo, pin channel or the ring region's south edge: {inside}")

    # Inputs on the island's tie cells, outputs open
    # A tie net may lose all its loads to a change in metal; the tie cell then stays on a net of its own.
    emptied = {old_net for _, _, old_net, _ in rows}
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, []).append((pin, net))
    for kind, entries in spares.items():
        for name, *_ in entries:
            if unescape(name) in used:
                continue
            for pin, net in pins_of.get(name, []):
                bare = unescape(net)
                if pin in OUTPUT_PINS or pin == "L":
                    loads = [c for c in nets[net] if c[0] != name]
                    if kind == "tie":
                        if not loads and bare in emptied:
                            continue
                        failures.check(bool(loads) and all(unescape(i).startswith("spare_") for i, _ in loads),
                                       f"tie cell {name} drives {bare}, which reaches other cells")
                    else:
                        failures.check(not loads, f"spare {name} output {pin} drives {bare}")
                elif pin == "CLK":
                    failures.check(not bare.startswith("spare_"), f"spare {name} has its clock on {bare}")
                else:
                    failures.check(re.fullmatch(r"spare_\d+_tie_net_\d+", bare) is not None,
                                   f"spare {name} input {pin} is on {bare}, not a tie net")
    if used:
        check_used_spares(failures, nets, pins_of, rows, used)
        report_reach(spares, cells, used, core)


def check_used_spares(failures, nets, pins_of, rows, used):
    print("check_placed: used spares")

    # Check every pin of the table against its new net
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(unescape(inst), pin)] = unescape(net)
    moved = 0
    for instance, pin, _, new_net in rows:
        found = net_of.get((instance, pin), "-")
        if failures.check(found == new_net, f"{instance} pin {pin} is on {found}, the table gives {new_net}"):
            moved += 1
    print(f"  pins on the table's new net: {moved} of {len(rows)}")

    # Leave no input of a used spare on a tie net and no unlisted output connected
    # An input that the table itself puts on its island's tie net is held low on purpose and passes.
    listed = {(instance, pin) for instance, pin, *_ in rows}
    held = {(instance, pin) for instance, pin, _, new_net in rows if spare_table.island_tie_net(instance, new_net)}
    tied = 0
    for name in sorted(used):
        for pin, net in pins_of.get(name, []):
            bare = unescape(net)
            if pin in OUTPUT_PINS or pin == "L":
                failures.check((name, pin) in listed, f"used spare {name} output {pin} drives {bare}, which the table does not list")
            elif pin == "CLK":
                failures.check(not bare.startswith("spare_"), f"spare {name} has its clock on {bare}")
            elif spare_table.TIE_NET.fullmatch(bare) and (name, pin) not in held:
                tied += 1
                failures.check(False, f"used spare {name} input {pin} is still on the tie net {bare}")
    print(f"  inputs of used spares left on a tie net: {tied}, held low by the table: {len(held)}")


def report_reach(spares, cells, used, core):
    # Compare the reach of the remaining spares with that of every spare, whole core and zone by zone
    # The plan's limit holds for the base layers at placement, which the placed DEF's check keeps. After a change in
    # metal the figures show how much spare coverage the change took, so a reach beyond the limit is a finding.
    print(f"check_placed: reach of the remaining spares against every spare's (limit {SPARE_REACH:.0f} um at placement)")
    width, height = core[2] - core[0], core[3] - core[1]
    boxes = [(core[0] + left * width, core[1] + bottom * height, core[0] + right * width, core[1] + top * height)
             for _, (left, bottom, right, top) in ZONES]
    function_cells = cells + [(x, y) for entries in spares.values() for name, x, y, _ in entries if unescape(name) in used]
    findings = []
    for kind in SPARES:
        if kind == "tie":
            continue
        entries = spares.get(kind, [])
        before = zone_reach(cells, [(x, y) for _, x, y, _ in entries], boxes)
        after = zone_reach(function_cells, [(x, y) for name, x, y, _ in entries if unescape(name) not in used], boxes)
        for (zone, _), (old, _), (new, _) in zip(ZONES, before, after):
            if f"{new:.1f}" != f"{old:.1f}":
                print(f"  {kind:6s} {zone:26s} coverage fell from {old:.1f} to {new:.1f} um")
            else:
                print(f"  {kind:6s} {zone:26s} coverage unchanged at {old:.1f} um")
        (old, _), (new, point) = before[0], after[0]
        if new > SPARE_REACH:
            where = f" at ({point[0]:.1f}, {point[1]:.1f})" if point else ""
            findings.append(f"a cell{where} lies {new:.1f} um from the nearest remaining spare {kind} ({old:.1f} um with every spare)")
    for finding in findings:
        print(f"  finding, not a failure: {finding}, beyond the plan's {SPARE_REACH:.0f} um")
    print(f"  kinds whose remaining spares leave a cell beyond {SPARE_REACH:.0f} um: {len(findings)}")


def check_settings(failures, flow_dir):
    print("check_placed: routing layers")
    for script in ("global_place.tcl", "detail_place.tcl"):
        text = open(os.path.join(flow_dir, script)).read()
        match = re.search(r"set_routing_layers -signal M(\d)-M(\d)", text)
        if failures.check(match is not None, f"{script} sets no signal layers"):
            low, high = int(match.group(1)), int(match.group(2))
            print(f"  {script}: M{low} to M{high}")
            failures.check(low >= 1 and high <= 7, f"{script} routes signals on M{low} to M{high}, outside M1 to M7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--targets", choices=sorted(TARGETS), default="release")
    parser.add_argument("--spares", action="store_true", help="check the spare cells against their plan")
    parser.add_argument("--used-spares", metavar="TABLE", help="table of the spare cells that a change in metal uses")
    parser.add_argument("--no-chains", action="store_true", help="leave the chains to the scan check, as on a routed DEF")
    args = parser.parse_args()
    if args.used_spares and not args.spares:
        parser.error("--used-spares needs --spares")
    for path in (args.floorplan, args.placed):
        if not os.path.exists(path):
            sys.exit(f"check_placed: {path} is missing")
    failures = Failures()
    sizes = read_lef_sizes()
    print(f"check_placed: targets of the {args.targets} floorplan")
    check_floorplan(failures, args.floorplan, sizes, TARGETS[args.targets])
    components, nets = check_placed(failures, args.placed, sizes)
    rows, used = (), {}
    if args.used_spares:
        rows, used = spare_table.load(args.used_spares, {unescape(name) for name in components}, "check_placed")

    # Trace the chains on a placed DEF alone
    # After the tree the ports are buffered, which the trace does not follow; the scan check traces the netlist then.
    if args.no_chains:
        print("check_placed: scan chains not checked here (--no-chains), the scan check traces them in the netlist")
    else:
        check_chains(failures, components, nets)

    if args.spares:
        check_spares(failures, components, nets, sizes, core_of(args.floorplan), rows, used)
    check_settings(failures, args.flow)
    for item in failures.items:
        print(f"FAIL {item}")
    if failures.items:
        print(f"check_placed: {len(failures.items)} failures")
        sys.exit(1)
    print("check_placed: PASS")


if __name__ == "__main__":
    main()
