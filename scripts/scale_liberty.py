#!/usr/bin/env python3
"""Liberty model with its delay and constraint tables scaled, as a bad input for the view check."""
import argparse
import re
import sys

TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=float, required=True, help="factor for every table value")
    parser.add_argument("model", help="Liberty model to read")
    parser.add_argument("out", help="scaled model to write")
    args = parser.parse_args()

    # Scale the values of each delay and constraint table, and nothing else
    lines = []
    tables = 0
    in_table = False
    in_values = False
    with open(args.model) as model:
        for line in model:
            if TABLE.match(line):
                in_table = True
                tables += 1
            elif in_table and "values" in line:
                in_values = True
            if in_values:
                head, name, rest = line.rpartition("values")
                line = head + name + NUMBER.sub(lambda match: f"{float(match.group()) * args.factor:.4f}", rest)
                if ");" in line:
                    in_values = False
                    in_table = False
            lines.append(line)

    if tables == 0:
        print(f"scale_liberty: no delay or constraint table in {args.model}")
        return 1
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"scale_liberty: {tables} tables of {args.model} scaled by {args.factor} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
