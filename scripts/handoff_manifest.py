#!/usr/bin/env python3
"""Manifest of the hand-off views."""
import argparse
import hashlib
import os
import re
import sys

# Corner and use of each view, by file name
VIEWS = [
    (r"prach\.gds", "all", "layout, filled and merged with the cell layouts; the SRAMs stay as empty cells"),
    (r"prach\.odb", "all", "routed database"),
    (r"prach\.def", "all", "routed DEF"),
    (r"prach\.lef", "all", "abstract: pins, VDD and VSS straps on M9, M1 to M7 blocked, M8 straps"),
    (r"prach\.v", "all", "routed netlist"),
    (r"prach\.spef", "all", "extracted parasitics; the kit has one RC set for every corner"),
    (r"prach_(SS|TT|FF)\.lib", None, "timing model of the function mode"),
    (r"prach_shift_(SS|TT|FF)\.lib", None, "timing model of the scan shift mode"),
    (r"prach_(func|shift)_(SS|TT|FF)\.sdc", None, "stand-alone constraints of the {0} mode"),
    (r"clock_offsets\.rst", "SS, FF", "clock offset schedule and its reasons"),
]


def describe(name):
    for pattern, corner, use in VIEWS:
        match = re.fullmatch(pattern, name)
        if match:
            groups = match.groups()
            return corner or groups[-1], use.format(*groups)
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("views", nargs="+", help="file names that the folder must hold")
    args = parser.parse_args()

    # Check every listed view, and that nothing else lies in the folder
    failures = []
    rows = []
    for name in args.views:
        path = os.path.join(args.dir, name)
        described = describe(name)
        if described is None:
            failures.append(f"{name} has no corner and use in the manifest script")
        elif not os.path.isfile(path):
            failures.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name} is empty")
        else:
            print(f"handoff_manifest: {name}")
            rows.append((name, *described, os.path.getsize(path), sha256(path)))
    manifest = os.path.basename(args.out)
    for name in sorted(set(os.listdir(args.dir)) - set(args.views) - {manifest}):
        failures.append(f"{name} lies in {args.dir} but is no listed view")

    for failure in failures:
        print(f"handoff_manifest: FAIL {failure}")
    if failures:
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    with open(args.out, "w") as out:
        out.write("file\tcorner\tuse\tbytes\tsha256\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print(f"handoff_manifest: {len(rows)} views listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
