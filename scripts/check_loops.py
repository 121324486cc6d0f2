#!/usr/bin/env python3
"""One-cycle loops of the architecture on the routed layout"""
import argparse
import os
import shlex
import subprocess
import sys

CORNERS = ("SS", "FF")
LOOPS = ("profile_add", "integrator_add")
GROUPS = ("profile_add", "profile_write", "integrator_add", "integrator_in", "integrator_out")


class CheckError(Exception):
    pass


def time_corner(corner, args):
    """Run the timer at one corner and return its table as {(group, check): (slack, start, end)}"""
    timer = os.environ.get("CLOCK_TIMER", "")
    if not timer:
        raise CheckError("CLOCK_TIMER is not set")
    spef = os.path.join(args.parasitics, f"{corner}.spef")
    for path in (args.database, args.sdc, spef):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    table = os.path.join(args.work, f"loops_{corner}.tsv")
    log = os.path.join(args.work, f"timer_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, LOOP_CORNER=corner, LOOP_DATABASE=args.database, LOOP_SDC=args.sdc,
                       LOOP_SPEF=spef, LOOP_TABLE=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "loop_paths.tcl")
    print(f"check_loops: {corner} timer session, log {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(timer) + [script], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(table):
        raise CheckError(f"{corner} timer session failed (exit {result.returncode}), see {log}")
    rows = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "check", "slack_ps", "start", "end"]:
            raise CheckError(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CheckError(f"{table}:{number}: cannot read '{line.strip()}'")
            rows[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[4])
    missing = [f"{group} {check}" for group in GROUPS for check in ("max", "min") if (group, check) not in rows]
    if missing:
        raise CheckError(f"{table}: no row for {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="routed database")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--parasitics", required=True, help="folder with SS.spef and FF.spef")
    parser.add_argument("--margin", type=float, default=10.0, help="least setup slack of a loop at SS without an offset, in ps")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Time each corner in a session of its own
    try:
        results = {corner: time_corner(corner, args) for corner in CORNERS}
    except (CheckError, OSError, ValueError) as error:
        print(f"check_loops: cannot run: {error}")
        return 2

    # Print every group and hold the loops to the margin
    failures = []
    for corner in CORNERS:
        for group in GROUPS:
            for check in ("max", "min"):
                slack, start, end = results[corner][(group, check)]
                kind = "setup" if check == "max" else "hold"
                print(f"  {corner}: {group} {kind} {slack:+.1f} ps, {start} -> {end}")
                if slack < 0:
                    failures.append(f"{corner}: {group} {kind} slack {slack:+.1f} ps")
    for loop in LOOPS:
        slack = results["SS"][(loop, "max")][0]
        if slack < args.margin:
            failures.append(f"SS: {loop} setup slack {slack:+.1f} ps is under {args.margin:.1f} ps and has no offset")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_loops: FAIL, {len(failures)} misses")
        return 1
    print(f"check_loops: PASS, both loops hold at least {args.margin:.1f} ps at SS without an offset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
