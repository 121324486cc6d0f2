#!/usr/bin/env python3
"""Wrapper netlist around the prach timing model"""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def read_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                direction, width, name = match.groups()
                ports.append((direction, (width or "").strip(), name))
            elif re.match(r"^\s*(wire|endmodule|\w+\s+\w+\s*\()", line) and ports:
                break
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the block")
    parser.add_argument("--module", default="prach")
    parser.add_argument("--top", default="prach_wrapper")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    if not ports:
        print(f"view_wrapper: no ports of module {args.module} in {args.netlist}")
        return 1

    # Give the wrapper the block's ports under the same names, so one SDC serves both
    names = [name for _, _, name in ports]
    text = [f"module {args.top} ({', '.join(names)});"]
    for direction, width, name in ports:
        text.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    text.append(f"  {args.module} u_{args.module} (\n{connections}\n  );")
    text.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"view_wrapper: {len(ports)} ports of {args.module} wrapped in {args.top}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
