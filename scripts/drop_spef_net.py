#!/usr/bin/env python3
"""SPEF without one net"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pin", required=True, help="instance/pin on the net to drop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instance, pin = args.pin.rsplit("/", 1)

    # Find the instance's index in the name map
    with open(args.spef) as handle:
        lines = handle.read().splitlines(keepends=True)
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0][1:].isdigit():
            names[fields[0]] = fields[1].replace("\\", "")
    index = next((key for key, name in names.items() if name == instance), None)
    if index is None:
        print(f"drop_spef_net: {instance} is not in the name map of {args.spef}")
        return 1

    # Copy every net but the one that reaches the pin
    connection = f"*I {index}:{pin} "
    dropped = []
    with open(args.out, "w") as out:
        start = 0
        while start < len(lines):
            if not lines[start].startswith("*D_NET"):
                out.write(lines[start])
                start += 1
                continue
            end = start
            while end < len(lines) and not lines[end].startswith("*END"):
                end += 1
            block = lines[start:end + 1]
            if any(line.startswith(connection) for line in block):
                dropped.append(block[0].split()[1])
            else:
                out.writelines(block)
            start = end + 1
    if len(dropped) != 1:
        print(f"drop_spef_net: {len(dropped)} nets reach {args.pin}, where exactly one was expected")
        return 1
    print(f"drop_spef_net: dropped net {names.get(dropped[0], dropped[0])} on {args.pin}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
