#!/usr/bin/env python3
"""Port slacks of the stand-alone constraints against the project's."""
import argparse
import sys

# An input launched from the reference register's clock arrival gets a hold or removal time of up to 0.8 ps
# more from the router's timer than the same input launched from the number (shift mode at TT, release 1.0),
# and 1.12 ps more on the derivative prach_dense (ring_rst_n removal, shift mode at TT). For such an input the
# timer times the asynchronous checks at the data pin's slew of the other analysis: removal at the late slew
# (37.02 ps, 25.784 ps removal time) and recovery at the early slew (31.13 ps, 17.264 ps recovery time), where
# the read-back takes 31.13 and 37.02 ps (24.662 and 17.694 ps). Path, arrivals and clock slew are the same in
# both sessions, and the hold checks of the same input agree. No number in the written constraints can repeat
# that choice without changing the slews of the block, so the bound leaves it in and still fails on a lost or
# misread constraint (make view-sdc-fails).
TOLERANCE_PS = 1.5


def read_table(path):
    table = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["name", "setup", "hold"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            name, setup, hold = fields
            table[name] = (setup, hold)
    if not table:
        raise ValueError(f"{path}: no ports")
    return table


def as_number(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="mode and corner")
    parser.add_argument("--project", required=True, help="slacks with the project's constraints, pessimism removal off")
    parser.add_argument("--project-crpr", required=True, help="the same with pessimism removal on")
    parser.add_argument("--back", required=True, help="slacks with the written constraints read back")
    args = parser.parse_args()

    try:
        project = read_table(args.project)
        project_crpr = read_table(args.project_crpr)
        back = read_table(args.back)
    except (OSError, ValueError) as error:
        print(f"compare_slacks: {error}")
        return 1

    # Compare every port, also the ones that no path reaches
    failures = []
    if set(project) != set(back) or set(project) != set(project_crpr):
        failures.append(f"port lists differ: {sorted(set(project) ^ set(back))}")
    largest = (0.0, "none", "")
    credit = (0.0, "none", "")
    timed = 0
    for name in sorted(set(project) & set(back) & set(project_crpr)):
        for check, original, written, with_crpr in zip(("setup", "hold"), project[name], back[name], project_crpr[name]):
            try:
                original, written, with_crpr = as_number(original), as_number(written), as_number(with_crpr)
            except ValueError:
                failures.append(f"{name} {check}: unreadable slack")
                continue
            if (original is None) != (written is None):
                failures.append(f"{name} {check}: {original} with the project's constraints, {written} read back")
                continue
            if original is None:
                continue
            timed += 1
            difference = abs(written - original)
            if difference > largest[0]:
                largest = (difference, name, check)
            if difference > TOLERANCE_PS:
                failures.append(f"{name} {check}: {original:.3f} ps with the project's constraints, {written:.3f} ps read back")
            if with_crpr is not None and with_crpr - original > credit[0]:
                credit = (with_crpr - original, name, check)

    print(f"{args.label}: {timed} port slacks compared, largest difference {largest[0]:.3f} ps ({largest[1]} {largest[2]})")
    print(f"{args.label}: pessimism removal adds up to {credit[0]:.1f} ps to the project's reading ({credit[1]} {credit[2]}), "
          "which the resolved numbers leave out")
    if timed == 0:
        failures.append("no port has a timed path")
    for failure in failures:
        print(f"{args.label}: FAIL {failure}")
    if failures:
        return 1
    print(f"{args.label}: PASS, the written constraints give the project's port slacks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
