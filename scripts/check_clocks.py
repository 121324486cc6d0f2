#!/usr/bin/env python3
"""core_clk tree against its targets"""
import argparse
import fnmatch
import glob
import math
import os
import re
import shlex
import statistics
import subprocess
import sys

INSERTION_PS = 350.0
SKEW_PS = 80.0
OFFSET_TOLERANCE_PS = 15.0
OFFSET_LIMIT_PS = 100.0
TREE_DRIVEN_SHARE = 0.5
CORNERS = ("SS", "FF")
DRIVER_COLUMNS = ["driver", "state", "kind", "cell", "net", "loads", "wire", "signal", "clocks", "measured", "first_measured"]


class CheckError(Exception):
    pass


def table_rows(lines):
    """Cells of every body row of the reStructuredText tables in lines, with their header."""
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index].rstrip()
        if re.fullmatch(r"\+(-+\+)+", line):
            block = []
            while index < len(lines) and lines[index].strip().startswith(("+", "|")):
                block.append(lines[index].rstrip())
                index += 1
            tables.append(grid_table(block))
            continue
        if re.fullmatch(r"=+( +=+)+", line):
            block = []
            while index < len(lines) and lines[index].strip():
                block.append(lines[index].rstrip())
                index += 1
            tables.append(simple_table(block))
            continue
        index += 1
    return tables


def grid_table(block):
    header_end = next((k for k, line in enumerate(block) if line.startswith("+=")), None)
    rows = []
    current = None
    for k, line in enumerate(block):
        if line.startswith("+"):
            if current:
                rows.append((k <= (header_end or 0), [" ".join(cell.split()) for cell in current]))
            current = None
            continue
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        current = cells if current is None else [f"{a} {b}" for a, b in zip(current, cells)]
    header = [cells for is_header, cells in rows if is_header]
    body = [cells for is_header, cells in rows if not is_header]
    return (header[0] if header else None), body


def simple_table(block):
    rule = block[0]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]

    def cut(line):
        cells = []
        for number, (start, end) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip())
        return cells

    rules = [k for k, line in enumerate(block) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        return None, [cut(line) for line in block[1:] if not line.startswith("=")]
    header = cut(block[rules[0] + 1])
    body = []
    for line in block[rules[1] + 1:rules[2]]:
        cells = cut(line)
        if body and not cells[0]:
            body[-1] = [f"{a} {b}".strip() for a, b in zip(body[-1], cells)]
        else:
            body.append(cells)
    return header, body


def read_schedule(path):
    """Rows of (patterns, {corner: offset_ps}) from the offset table of the schedule."""
    if not os.path.exists(path):
        raise CheckError(f"no offset schedule at {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if path.endswith((".sdc", ".tcl")):
        lines = [re.sub(r"^\s*# ?", "", line) for line in lines if line.lstrip().startswith("#")]
    schedule = []
    for header, body in table_rows(lines):
        if not header:
            continue
        columns = {}
        for corner in CORNERS:
            found = [k for k, title in enumerate(header) if re.search(rf"\b{corner}\b", title)]
            if len(found) == 1:
                columns[corner] = found[0]
        if len(columns) != len(CORNERS):
            continue
        for cells in body:
            values = {}
            for corner, column in columns.items():
                match = re.fullmatch(r"([+-]?\d+(?:\.\d+)?)\s*(?:ps)?", cells[column])
                if not match:
                    raise CheckError(f"{path}: '{cells[column]}' under {header[column]} is no offset in ps")
                values[corner] = float(match.group(1))
            patterns = re.findall(r"``([^`]+)``", cells[0]) or cells[0].replace(",", " ").split()
            if not patterns:
                raise CheckError(f"{path}: a row names no pins")
            schedule.append((patterns, values))
    if not schedule:
        raise CheckError(f"{path} holds no table with an SS and an FF column")
    return schedule


def matches(pattern, pin):
    instance = pin.rsplit("/", 1)[0]
    if any(character in pattern for character in "*?["):
        return fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(instance, pattern)
    return pattern in re.split(r"[./]", instance) or pattern == instance or pattern == pin


def parasitics_for(database, explicit):
    if explicit:
        if not os.path.exists(explicit):
            raise CheckError(f"parasitics {explicit} are missing")
        return explicit

    # Take the layout's own SPEF, else sign-off's extraction of the final layout
    # ASAP7 has one RC set, so one SPEF serves both corners. A SPEF older than the layout is left out.
    stem = os.path.splitext(database)[0]
    candidates = [stem + ".spef"]
    if os.path.basename(stem) == "final":
        candidates += sorted(glob.glob("build/signoff/*/parasitics/*.spef"), key=os.path.getmtime, reverse=True)
    for path in candidates:
        if os.path.exists(path) and os.path.getmtime(path) >= os.path.getmtime(database):
            return path
    return ""


def run_corner(corner, args, spef, work):
    timer = os.environ.get("CLOCK_TIMER", "")
    if not timer:
        raise CheckError("CLOCK_TIMER is not set")
    arrivals = os.path.join(work, f"arrivals_{corner}.tsv")
    annotation = os.path.join(work, f"annotation_{corner}.rpt")
    drivers = os.path.join(work, f"drivers_{corner}.tsv")
    for path in (arrivals, annotation, drivers):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DATABASE=args.database, CLOCK_SDC=args.sdc,
                       CLOCK_SPEF=spef, CLOCK_ARRIVALS=arrivals, CLOCK_ANNOTATION=annotation, CLOCK_DRIVERS=drivers)
    log = os.path.join(work, f"timer_{corner}.log")
    command = shlex.split(timer) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clocks.tcl")]
    print(f"check_clocks: {corner} timer session, log {log}")
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(arrivals) or not os.path.exists(drivers):
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"the {corner} timer session failed (exit {result.returncode})")
    pins = []
    with open(arrivals) as handle:
        header = handle.readline().split()
        if header != ["pin", "kind", "early_ps", "late_ps", "driver"]:
            raise CheckError(f"{arrivals}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, kind, early, late, driver = fields
                early, late = float(early), float(late)
                if not (math.isfinite(early) and math.isfinite(late)):
                    raise ValueError
                pins.append((pin, kind, early, late, driver))
            except ValueError:
                raise CheckError(f"{arrivals}:{number}: line not understood: {line.strip()}")
    if not pins:
        raise CheckError(f"{arrivals} lists no clock pins")
    return pins, read_drivers(corner, annotation, drivers)


def read_drivers(corner, annotation, drivers):
    """Rows of the drivers that the timer found without parasitics, checked against its own report."""
    listed = {}
    counts = {}
    state = None
    with open(annotation) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            found = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
            if found:
                state = "none" if found.group(2) == "unannotated" else "partial"
                if state in counts:
                    raise CheckError(f"{annotation}:{number}: second count of {found.group(2)} drivers")
                counts[state] = int(found.group(1))
            elif state and re.fullmatch(r" \S+", line):
                if line.strip() in listed:
                    raise CheckError(f"{annotation}:{number}: {line.strip()} is listed twice")
                listed[line.strip()] = state
            elif state == "partial" and re.fullmatch(r"  \S+", line):
                continue
            else:
                raise CheckError(f"{annotation}:{number}: line not understood: {line}")
    if set(counts) != {"none", "partial"}:
        raise CheckError(f"{annotation} lacks the count of unannotated or of partially unannotated drivers")
    for counted, count in counts.items():
        names = [name for name, listed_state in listed.items() if listed_state == counted]
        if len(names) != count:
            raise CheckError(f"{annotation} counts {count} drivers of state {counted} but lists {len(names)}")

    # Take the layout's facts on each listed driver
    rows = []
    with open(drivers) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != DRIVER_COLUMNS:
            raise CheckError(f"{drivers}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(DRIVER_COLUMNS) or not fields[5].isdigit() or not fields[9].isdigit():
                raise CheckError(f"{drivers}:{number}: line not understood: {line.strip()}")
            row = dict(zip(DRIVER_COLUMNS, fields))
            row["loads"], row["measured"] = int(row["loads"]), int(row["measured"])
            rows.append(row)
    if {row["driver"]: row["state"] for row in rows} != listed or len(rows) != len(listed):
        raise CheckError(f"{drivers} does not describe the drivers of {annotation}")
    print(f"  {corner}: {counts['none']} drivers without parasitics, {counts['partial']} with part of them ({annotation})")
    return rows


def driver_class(row):
    """Class of a driver without parasitics, or None for one on a clock net."""
    if row["clocks"] != "-" or row["signal"] == "CLOCK" or row["measured"]:
        return None
    if row["state"] == "partial":
        return "partly annotated nets"
    if row["kind"] == "port":
        return "input ports"
    if row["net"] == "-":
        return f"{row['kind']} outputs on no net"
    if row["cell"].startswith("TIE"):
        return "tie cell outputs"
    if not row["loads"]:
        return f"{row['kind']} outputs with no load"
    return f"{row['kind']} outputs with loads"


def judge_drivers(corner, rows, failures):
    # Fail on every clock net, count the rest by class
    classes = {}
    for row in rows:
        name = driver_class(row)
        if name is None:
            measured = ""
            if row["measured"] == 1:
                measured = f", measured clock pin {row['first_measured']}"
            elif row["measured"]:
                measured = f", {row['measured']} measured clock pins from {row['first_measured']}"
            failures.append(f"{corner}: clock net {row['net']} has no full parasitics, driver {row['driver']} ({row['cell']}), "
                            f"clocks {row['clocks']}, {row['wire']}{measured}")
            continue
        classes.setdefault(name, []).append(row)
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        example = members[0]
        net = "no net" if example["net"] == "-" else f"net {example['net']}"
        loads = f"{example['loads']} load" + ("" if example["loads"] == 1 else "s")
        print(f"  {corner}: {len(members)} {name}, such as {example['driver']} ({example['cell']}, {net}, {loads}, {example['wire']})")


def measure(corner, pins, schedule, failures):
    # Assign each scheduled pin to its row
    scheduled = {}
    for row, (patterns, _) in enumerate(schedule):
        hits = [pin for pin, *_ in pins if any(matches(pattern, pin) for pattern in patterns)]
        if not hits:
            failures.append(f"{corner}: schedule row {' '.join(patterns)} matches no core_clk clock pin")
        for pin in hits:
            if pin in scheduled:
                failures.append(f"{corner}: {pin} is scheduled twice")
            scheduled[pin] = row

    # Check that a tree drives the flip-flops
    middle = {pin: (early + late) / 2 for pin, _, early, late, _ in pins}
    flops = [entry for entry in pins if entry[1] == "flop"]
    plain = [entry for entry in flops if entry[0] not in scheduled]
    if not plain:
        raise CheckError(f"{corner}: no core_clk flip-flop without a scheduled offset")
    driven = sum(1 for entry in flops if entry[4] == "tree") / len(flops)
    print(f"  {corner}: {len(flops)} flip-flops, {len(plain)} without an offset, {100 * driven:.1f}% on tree buffers")
    if driven < TREE_DRIVEN_SHARE:
        raise CheckError(f"{corner}: only {100 * driven:.1f}% of the flip-flops hang on tree buffers, so no clock tree is built")

    # Measure insertion delay and skew
    # Arrivals are taken midway between the early and the late derate, as the port budgets take them.
    insertion = max(middle[pin] for pin, *_ in flops)
    late = max(entry[3] for entry in flops)
    plain_times = [middle[entry[0]] for entry in plain]
    skew = max(plain_times) - min(plain_times)
    mean = statistics.fmean(plain_times)
    if corner == "SS":
        print(f"  {corner}: insertion delay {insertion:.1f} ps, late {late:.1f} ps (limit {INSERTION_PS:.0f} ps)")
        if insertion > INSERTION_PS:
            failures.append(f"{corner}: insertion delay {insertion:.1f} ps")
    else:
        print(f"  {corner}: insertion delay {insertion:.1f} ps, late {late:.1f} ps (no limit at {corner})")
    early_pin = min(plain, key=lambda entry: middle[entry[0]])[0]
    late_pin = max(plain, key=lambda entry: middle[entry[0]])[0]
    print(f"  {corner}: skew {skew:.1f} ps (limit {SKEW_PS:.0f} ps), mean {mean:.1f} ps, earliest {early_pin}, latest {late_pin}")
    if skew > SKEW_PS:
        failures.append(f"{corner}: skew {skew:.1f} ps")

    # Compare each scheduled pin with the flip-flops' mean
    for pin in sorted(scheduled):
        _, values = schedule[scheduled[pin]]
        target = values[corner]
        offset = mean - middle[pin]
        print(f"  {corner}: {pin} {offset:+.1f} ps ahead of the mean, scheduled {target:+.1f} +/- {OFFSET_TOLERANCE_PS:.0f} ps (limit {OFFSET_LIMIT_PS:.0f} ps)")
        if abs(offset - target) > OFFSET_TOLERANCE_PS:
            failures.append(f"{corner}: {pin} offset {offset:.1f} ps, scheduled {target:.1f}")
        if abs(offset) > OFFSET_LIMIT_PS:
            failures.append(f"{corner}: {pin} offset {offset:.1f} ps is over {OFFSET_LIMIT_PS:.0f}")
    macros = [pin for pin, kind, *_ in pins if kind == "macro"]
    for pin in macros:
        if pin not in scheduled:
            failures.append(f"{corner}: SRAM clock pin {pin} has no scheduled offset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="layout with a built clock tree (ODB or DEF)")
    parser.add_argument("--schedule", required=True, help="offset schedule with SS and FF columns")
    parser.add_argument("--sdc", default="constraints/prach_func.sdc")
    parser.add_argument("--spef", default="", help="parasitics; else the layout's own or sign-off's SPEF, else estimates")
    parser.add_argument("--work", required=True, help="folder for the timer's logs and tables")
    args = parser.parse_args()

    for path in (args.database, args.sdc):
        if not os.path.exists(path):
            raise CheckError(f"{path} is missing")
    schedule = read_schedule(args.schedule)
    print(f"check_clocks: {len(schedule)} scheduled offset rows in {args.schedule}")
    os.makedirs(args.work, exist_ok=True)
    spef = parasitics_for(args.database, args.spef)
    print(f"check_clocks: parasitics {spef or 'estimated'}")

    failures = []
    for corner in CORNERS:
        pins, drivers = run_corner(corner, args, spef, args.work)
        judge_drivers(corner, drivers, failures)
        measure(corner, pins, schedule, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_clocks: FAIL, {len(failures)} misses")
        return 1
    print("check_clocks: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL check_clocks cannot run: {error}")
        sys.exit(2)
