#!/usr/bin/env python3
"""Cell shares and starting utilization"""
import argparse
import glob
import os
import re
import sys

import spare_table

UTILIZATION_PCT = 56.0
UTILIZATION_ROUNDING_PCT = 0.5
HOLD_SHARE_PCT = 10.0
SLVT_SHARE_PCT = 25.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def read_lef(lef_dir):
    sizes = {}
    site_heights = {}
    paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SITE"] and len(fields) == 2:
                    site = fields[1]
                elif fields[:1] == ["END"]:
                    if len(fields) > 1 and fields[1] == site:
                        site = None
                elif fields[:1] == ["SIZE"]:
                    width, height = float(fields[1]), float(fields[3])
                    if site:
                        site_heights[site] = height
                    elif macro:
                        sizes[macro] = (width, height)
    if not sizes:
        raise CheckError(f"no cell sizes in {lef_dir}")
    return sizes, site_heights


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path} has no units or no COMPONENTS section")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise CheckError(f"{path}: component entry not understood: {entry.strip()[:80]}")
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the header says {section.group(1)}")
    return int(units.group(1)), rows, components


def core_box(path, units, rows, site_heights):
    if not rows:
        raise CheckError(f"{path} has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, _ in rows:
        if site not in site_heights:
            raise CheckError(f"no height for site {site}")
        left, bottom = int(x) / units, int(y) / units
        right = left + int(count_x) * int(step_x) / units
        top = bottom + int(count_y) * site_heights[site]
        boxes.append((left, bottom, right, top))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def area_of(master, sizes):
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    return width * height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--layout", required=True, help="DEF of the latest stage")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT,
                        help="starting utilization in %% (release 1.0: 56, prach_dense: 64)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--used-spares", metavar="TABLE", help="table of the spare cells that a change in metal uses")
    args = parser.parse_args()

    # Take the repair's own name for a hold buffer
    pattern = os.environ.get("HOLD_BUFFER_NAMES", "")
    if not pattern:
        raise CheckError("HOLD_BUFFER_NAMES is not set")
    hold_name = re.compile(pattern)
    sizes, site_heights = read_lef(args.lef_dir)
    failures = []

    # Measure the starting utilization
    print(f"check_cells: floorplan {args.floorplan}")
    units, rows, components = read_def(args.floorplan)
    left, bottom, right, top = core_box(args.floorplan, units, rows, site_heights)
    core_area = (right - left) * (top - bottom)
    used = sum(area_of(master, sizes) for _, master in components)
    utilization = 100.0 * used / core_area
    print(f"  core {right - left:.3f} x {top - bottom:.3f} um, {used:.1f} um2 of cells, taps and macros")
    low = args.utilization - UTILIZATION_ROUNDING_PCT
    high = args.utilization + UTILIZATION_ROUNDING_PCT
    print(f"  starting utilization {utilization:.2f}% (limit {args.utilization:.0f}%, {low:.1f} to {high:.1f})")
    if not low <= utilization < high:
        failures.append(f"starting utilization {utilization:.2f}% is not {args.utilization:.0f}%")

    # Sort the standard cells of the latest layout
    print(f"check_cells: layout {args.layout}")
    _, _, components = read_def(args.layout)
    used = {}
    if args.used_spares:
        _, used = spare_table.load(args.used_spares, {name for name, _ in components}, "check_cells")
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    cells = 0
    slvt = 0
    spares = 0
    spare_area = 0.0
    used_count = 0
    for name, master in components:
        if master.startswith("fakeram") or master.startswith(PHYSICAL_ONLY):
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not flavour:
            raise CheckError(f"{name}: master {master} is no ASAP7 standard cell")
        area = area_of(master, sizes)

        # Leave the unused spare cells out of both shares, which measure the function's cells
        if name.startswith("spare_") and name not in used:
            spares += 1
            spare_area += area
            continue
        if name in used:
            used_count += 1
        cells += 1
        cell_area += area
        if flavour.group(1) == "SL":
            slvt += 1
        if hold_name.fullmatch(name):
            if not master.startswith(("BUF", "HB")):
                raise CheckError(f"{name} carries a hold buffer's name but is a {master}")
            hold_count += 1
            hold_area += area
    if cells == 0:
        raise CheckError(f"{args.layout} holds no standard cells")

    # Compare the hold buffers with the standard-cell area
    hold_share = 100.0 * hold_area / cell_area
    if args.used_spares:
        print(f"  {cells} standard cells with {used_count} used spares, {cell_area:.1f} um2, "
              f"and {spares} remaining spare cells, {spare_area:.1f} um2, left out of the shares")
    else:
        print(f"  {cells} standard cells, {cell_area:.1f} um2, and {spares} spare cells, {spare_area:.1f} um2, left out of the shares")
    print(f"  hold buffers {hold_count}, {hold_area:.1f} um2, {hold_share:.2f}% of standard-cell area (limit under {HOLD_SHARE_PCT:.0f}%)")
    if hold_share >= HOLD_SHARE_PCT:
        failures.append(f"hold buffers take {hold_share:.2f}% of standard-cell area")

    # Count the SLVT instances
    slvt_share = 100.0 * slvt / cells
    print(f"  SLVT {slvt} of {cells} instances, {slvt_share:.2f}% (limit {SLVT_SHARE_PCT:.0f}%)")
    if slvt_share > SLVT_SHARE_PCT:
        failures.append(f"SLVT share {slvt_share:.2f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_cells: FAIL, {len(failures)} of 3 targets missed")
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL check_cells cannot run: {error}")
        sys.exit(2)
