#!/usr/bin/env python3
"""Hold tables of a timing model with the input drive that its lumped pin load adds taken back."""
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}


def read_arrivals(path):
    table = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["name", "rise", "fall"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            name, rise, fall = fields
            table[name] = tuple(None if value == "none" else float(value) for value in (rise, fall))
    if not table:
        raise ValueError(f"{path}: no ports")
    return table


def drive_excess(through_model, flat):
    """Early arrival through the model less the flat one, per port and data edge, never below zero."""
    if set(through_model) != set(flat):
        raise ValueError(f"port lists differ: {sorted(set(through_model) ^ set(flat))}")
    excess = {}
    for name in sorted(flat):
        pair = []
        for edge, model_arrival, flat_arrival in zip(("rise", "fall"), through_model[name], flat[name]):
            if (model_arrival is None) != (flat_arrival is None):
                raise ValueError(f"{name} {edge}: arrival {model_arrival} through the model, {flat_arrival} flat")
            pair.append(0.0 if model_arrival is None else max(0.0, model_arrival - flat_arrival))
        excess[name] = tuple(pair)
    return excess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="timing model as written")
    parser.add_argument("--through-model", required=True, help="early input arrivals through that model")
    parser.add_argument("--flat", required=True, help="early input arrivals of the routed netlist")
    parser.add_argument("--out", required=True, help="model to write")
    args = parser.parse_args()

    try:
        excess = drive_excess(read_arrivals(args.through_model), read_arrivals(args.flat))
    except (OSError, ValueError) as error:
        print(f"view_hold_drive: {error}")
        return 1

    # Add each pin's excess to its hold and removal tables, by the edge of the data
    lines = []
    pin = None
    timing_type = None
    shift = None
    in_values = False
    tables = 0
    pins = set()
    with open(args.model) as model:
        for number, line in enumerate(model, start=1):
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                timing_type = None
            match = TIMING_TYPE.match(line)
            if match:
                timing_type = match.group(1)
            if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
                timing_type = None
            match = TABLE.match(line)
            if match:
                if timing_type is None:
                    print(f"view_hold_drive: {args.model}:{number}: constraint table before its timing type")
                    return 1
                shift = None
                if timing_type in HOLD_TYPES:
                    if pin not in excess:
                        print(f"view_hold_drive: {args.model}:{number}: pin {pin} has a hold table but no arrival")
                        return 1
                    shift = excess[pin][0 if match.group(1) == "rise_constraint" else 1]
                    tables += 1
                    pins.add(pin)
            if shift is not None and "values" in line:
                in_values = True
            if in_values:
                head, name, rest = line.rpartition("values")
                line = head + name + NUMBER.sub(lambda value: f"{float(value.group()) + shift:.4f}", rest)
                if ");" in line:
                    in_values = False
                    shift = None
            lines.append(line)

    if tables == 0:
        print(f"view_hold_drive: no hold or removal table in {args.model}")
        return 1
    with open(args.out, "w") as out:
        out.writelines(lines)

    # Report the largest excess
    name, pair = max(excess.items(), key=lambda item: max(item[1]))
    print(f"view_hold_drive: {tables} hold tables of {len(pins)} pins raised by the drive excess of their port")
    print(f"view_hold_drive: largest excess {max(pair):.3f} ps at {name} (rise {pair[0]:.3f}, fall {pair[1]:.3f})")
    print(f"view_hold_drive: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
