#!/usr/bin/env python3
"""Compare two abstract LEFs pin by pin, whatever the order of their PIN blocks."""
import re
import sys


def split(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"compare_abstracts: FAIL cannot read {path}: {error}")
        sys.exit(2)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M):
        if match.group(1) in pins:
            print(f"compare_abstracts: FAIL {path} holds pin {match.group(1)} twice")
            sys.exit(1)
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M)
    if not pins or "MACRO" not in rest:
        print(f"compare_abstracts: FAIL {path} is no abstract with pins")
        sys.exit(2)
    return pins, rest, list(pins)


def main():
    if len(sys.argv) != 3:
        print("usage: compare_abstracts.py BEFORE.lef AFTER.lef")
        return 2
    before, before_rest, before_order = split(sys.argv[1])
    after, after_rest, after_order = split(sys.argv[2])
    failures = []
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            failures.append(f"pin {name} differs")
    if before_rest != after_rest:
        failures.append("the macro's size, site or obstructions differ")
    for line in failures:
        print(f"compare_abstracts: FAIL {line}")
    if failures:
        return 1
    moved = sum(1 for index, name in enumerate(after_order) if index >= len(before_order) or before_order[index] != name)
    print(f"compare_abstracts: {len(after)} pins and the obstructions are equal; {moved} pin blocks stand in another order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
