#!/usr/bin/env python3
"""Design list of the patched copy, with paths from the project's root."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py PATCHED_DESIGN_JSON SOURCE_FOLDER", file=sys.stderr)
        return 2
    path, folder = sys.argv[1:]
    with open(path) as handle:
        design = json.load(handle)

    # Point the RTL and the bench at the copy; cases, specification and model stay in the tree
    design["files"] = [f"{folder}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
