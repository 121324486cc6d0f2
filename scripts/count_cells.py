#!/usr/bin/env python3
"""Cell count of a synthesis run, in total and by unit"""
import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = {
    "A", "B", "C", "D", "E", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "CI",
    "ENA", "SE", "SETN", "RESETN", "ce_in", "we_in", "addr_in", "wd_in",
}
CLOCK_PINS = {"CLK", "clk"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
CLOCK_ROW = "clock multiplexers"
TOP_ROW = "top level"


class CountError(Exception):
    pass


def kind(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if not re.search(r"_ASAP7_75t_[A-Z]+$", cell):
        raise CountError(f"cell {cell} is neither an ASAP7 cell nor a macro")
    if cell.startswith(("DFF", "SDF")):
        return "flip-flop"
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def read_report(path):
    """Count and area of each cell type in the cell-usage report"""
    types = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                continue
            name = fields[2]
            if name.startswith("fakeram") or re.search(r"_ASAP7_75t_[A-Z]+$", name):
                types[name] = (int(fields[0]), float(fields[1]))
    if not any(kind(name) != "macro" for name in types):
        raise CountError(f"no cells found in {path}")
    return types


def print_totals(types):
    counts = {"cells": 0, "flip-flops": 0, "clock gates": 0, "macros": 0}
    flavours = Counter()
    for name, (number, _) in types.items():
        if kind(name) == "macro":
            counts["macros"] += number
            continue
        counts["cells"] += number
        flavours[re.search(r"_ASAP7_75t_([A-Z]+)$", name).group(1)] += number
        if kind(name) == "flip-flop":
            counts["flip-flops"] += number
        if kind(name) == "clock gate":
            counts["clock gates"] += number
    for key, value in counts.items():
        print(f"{key:12s} {value}")
    for flavour in sorted(flavours):
        share = 100.0 * flavours[flavour] / counts["cells"]
        print(f"{flavour + 'VT':12s} {flavours[flavour]} ({share:.1f}%)")


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CountError(f"concatenation not closed: {expression[:60]}")
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression]


def read_netlist(path):
    """Instances of a flat netlist, with the nets on each pin"""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module\s+\w+\s*\(.*?\);\n(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise CountError(f"{path} holds no module")
    instances = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CountError(f"{path}: statement not understood: {statement[:80]}")
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if pin not in OUTPUT_PINS | INPUT_PINS | CLOCK_PINS:
                raise CountError(f"{path}: pin {pin} of {cell} has no known direction")
            pins[pin] = split_nets(expression)
        if not pins:
            raise CountError(f"{path}: instance {name} has no connections")
        instances.append((cell, name, pins))
    if not instances:
        raise CountError(f"no cells found in {path}")
    return instances


def unit_of(name, expand):
    parts = name.split(".")
    unit = parts[0]
    level = 1
    while unit in expand and level < len(parts) - 1 and re.match(r"[ug]_", parts[level]):
        unit += "." + re.sub(r"\[\d+\]$", "", parts[level])
        level += 1
    return unit


def assign_units(instances, expand):
    """Unit of every cell, logic included

    Flip-flops, clock gates and macros keep the instance names of the RTL, and logic does not. A
    logic cell takes the unit of its nearest loads, counted in cells of logic, by a majority of the
    load pins at that distance. Logic that feeds only clock pins is the clock multiplexers'.
    """
    drivers = {}
    loads = defaultdict(list)
    for index, (_, _, pins) in enumerate(instances):
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = index
                else:
                    loads[net].append((index, pin))
    ports = {net for net in drivers if not re.fullmatch(r"_\d+_", net)}

    units = [None] * len(instances)
    for index, (cell, name, _) in enumerate(instances):
        if kind(cell) != "logic":
            units[index] = unit_of(name, expand)

    def output_nets(index):
        return [net for pin, nets in instances[index][2].items() if pin in OUTPUT_PINS for net in nets]

    def open_drivers(index):
        found = set()
        for pin, nets in instances[index][2].items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            for net in nets:
                if net in drivers and units[drivers[net]] is None:
                    found.add(drivers[net])
        return found

    # Walk back from the registers, macros and ports, one cell of logic a round
    candidates = {drivers[net] for net in ports if units[drivers[net]] is None}
    for index, unit in enumerate(units):
        if unit is not None:
            candidates |= open_drivers(index)
    rounds = 0
    while candidates:
        chosen = {}
        for index in candidates:
            tally = Counter()
            for net in output_nets(index):
                if net in ports:
                    tally[TOP_ROW] += 1
                for load, load_pin in loads[net]:
                    if load_pin not in CLOCK_PINS and units[load] is not None:
                        tally[units[load]] += 1
            if tally:
                chosen[index] = min(tally, key=lambda unit: (-tally[unit], unit))
        for index, unit in chosen.items():
            units[index] = unit
        candidates = set()
        for index in chosen:
            candidates |= open_drivers(index)
        rounds += 1
    print(f"count_cells: logic assigned in {rounds} rounds back from the registers", file=sys.stderr)

    # Give a port's inverter or buffer to the register that drives it
    for index, unit in enumerate(units):
        if unit != TOP_ROW:
            continue
        sources = {drivers.get(net) for pin, nets in instances[index][2].items()
                   if pin not in OUTPUT_PINS for net in nets}
        if None not in sources and all(kind(instances[source][0]) == "flip-flop" for source in sources):
            owners = {units[source] for source in sources}
            if len(owners) == 1:
                units[index] = owners.pop()

    # Take the logic that reaches only clock pins, and fail on any that reaches nothing
    clock_logic = set()
    grown = True
    while grown:
        grown = False
        for index, unit in enumerate(units):
            if unit is not None or index in clock_logic:
                continue
            for net in output_nets(index):
                if any(load_pin in CLOCK_PINS or load in clock_logic for load, load_pin in loads[net]):
                    clock_logic.add(index)
                    grown = True
                    break
    for index, unit in enumerate(units):
        if unit is None and index not in clock_logic:
            cell, name, _ = instances[index]
            raise CountError(f"cell {name} ({cell}) drives no register, clock gate, macro or port")
        if unit is None:
            units[index] = CLOCK_ROW

    # Fold an instance without flip-flops, such as a gate or SRAM wrapper, into its parent
    holders = {unit for (cell, _, _), unit in zip(instances, units) if kind(cell) == "flip-flop"}
    for index, unit in enumerate(units):
        while unit not in holders and "." in unit:
            unit = unit.rsplit(".", 1)[0]
        units[index] = unit
    return units, drivers, loads


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(text).rjust(width) for text, width in zip(row[1:], widths[1:])]
        print("  ".join(cells))
    print(rule)


def print_units(instances, units, types):
    counts = defaultdict(Counter)
    area = defaultdict(float)
    for (cell, _, _), unit in zip(instances, units):
        counts[unit][kind(cell)] += 1
        if kind(cell) != "macro":
            number, total = types[cell]
            area[unit] += total / number

    rows = []
    total = Counter()
    for unit in sorted(counts, key=lambda unit: (unit in (CLOCK_ROW, TOP_ROW), unit)):
        row = counts[unit]
        cells = row["logic"] + row["flip-flop"] + row["clock gate"]
        rows.append([unit, f"{cells:,}", f"{row['flip-flop']:,}", row["clock gate"], row["macro"], f"{area[unit]:,.1f}"])
        total.update(row)
    cells = total["logic"] + total["flip-flop"] + total["clock gate"]
    rows.append(["Total", f"{cells:,}", f"{total['flip-flop']:,}", total["clock gate"], total["macro"],
                 f"{sum(area.values()):,.1f}"])
    print_table(["Unit", "Cells", "Flip-flops", "Clock gates", "Macros", "Area (um2)"], rows)


def print_register_logic(instances, drivers, loads):
    """Cells that the kit's flip-flops need around them"""
    inverters = 0
    hold_muxes = 0
    for cell, _, pins in instances:
        if kind(cell) != "flip-flop":
            continue
        output = pins["QN"][0]
        inverters += sum(1 for load, _ in loads[output] if instances[load][0].startswith("INV"))

        # A flip-flop that holds through its D input reads back its own output there
        source = drivers.get(pins["D"][0])
        if source is None:
            continue
        inputs = {net for pin, nets in instances[source][2].items() if pin not in OUTPUT_PINS for net in nets}
        for net in list(inputs):
            if net in drivers and instances[drivers[net]][0].startswith("INV"):
                inputs.update(instances[drivers[net]][2]["A"])
        if output in inputs:
            hold_muxes += 1
    print(f"inverters on a flip-flop output    {inverters:,}")
    print(f"flip-flops holding through D       {hold_muxes:,}")


def print_layout(path, instances):
    """Cells of a layout that synthesis did not write, by the stem of their names"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CountError(f"{path} has no COMPONENTS section")
    synthesized = {name for _, name, _ in instances}
    kept = 0
    added = Counter()
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master.startswith(PHYSICAL_ONLY) or master.startswith("fakeram"):
            continue
        if name in synthesized:
            kept += 1
            continue
        added[re.sub(r"[^A-Za-z]+$", "", re.split(r"\d", name)[0]) or "(numbered)"] += 1
    if kept == 0:
        raise CountError(f"{path} holds no cell of the netlist")
    print(f"cells in the layout                {kept + sum(added.values()):,}")
    print(f"kept from the netlist              {kept:,}")
    print(f"added by the layout                {sum(added.values()):,}")
    for stem, number in added.most_common():
        print(f"  {stem:32s} {number:,}")


def main():
    parser = argparse.ArgumentParser(description="Cell count of a synthesis run")
    parser.add_argument("report", help="cell-usage report of the synthesis run")
    parser.add_argument("--netlist", help="flat netlist of the same run, to count by unit")
    parser.add_argument("--expand", action="append", default=[],
                        help="instance to count by the instances under it (repeatable)")
    parser.add_argument("--layout", help="DEF of a layout of the netlist, to count the cells that it added")
    arguments = parser.parse_args()

    try:
        types = read_report(arguments.report)
        if not arguments.netlist:
            print_totals(types)
            return
        print(f"count_cells: reading {arguments.netlist}", file=sys.stderr)
        instances = read_netlist(arguments.netlist)
        print(f"count_cells: {len(instances)} instances", file=sys.stderr)

        # Check that the netlist and the report come from one run
        in_netlist = Counter(cell for cell, _, _ in instances)
        in_report = Counter({name: number for name, (number, _) in types.items()})
        if in_netlist != in_report:
            differ = sorted(name for name in set(in_netlist) | set(in_report) if in_netlist[name] != in_report[name])
            raise CountError(f"netlist and report differ in {len(differ)} cell types, first {differ[0]}")

        units, drivers, loads = assign_units(instances, set(arguments.expand))
        print_units(instances, units, types)
        print_register_logic(instances, drivers, loads)
        if arguments.layout:
            print(f"count_cells: reading {arguments.layout}", file=sys.stderr)
            print_layout(arguments.layout, instances)
    except (CountError, OSError) as error:
        sys.exit(f"count_cells: {error}")


if __name__ == "__main__":
    main()
