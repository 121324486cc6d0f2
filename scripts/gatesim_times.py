#!/usr/bin/env python3
"""Gate-level run times of sign-off runs, from the logs that the sign-off command leaves.

Each LEVEL argument is a sign-off output folder (build/signoff/NAME) with gatesim/synth and gatesim/final. For every
run of the bench on both netlists, from each of its four starts, the log gives the core clock's cycles and the
simulator's wall and processor time. The table gives, for each run and netlist, the cycles, the longest wall time of
the four starts, the processor time of that start, and the cycles per processor second.

A run whose log holds no time (it was stopped at the time-out, or crashed) is listed as giving no verdict. With
--limit-s, the script fails when any run's wall time is over the limit or a run gave no verdict; --over lists the
runs over a fraction of the time-out.
"""

import argparse
import pathlib
import re
import sys

STARTS = ("seed1", "seed2", "seed3", "ones")
CLOCK = re.compile(r"^SIGNOFF clock core_clk ([0-9.]+) ([0-9]+)$")
WALL = re.compile(r"walltime ([0-9.]+) s")
CPU = re.compile(r"cpu ([0-9.]+) s on ([0-9]+) threads")
LOG = re.compile(r"^run\.(.+)\.(" + "|".join(STARTS) + r")\.log$")


class LogError(Exception):
    pass


def read_log(path):
    """Cycles, wall and processor seconds and verdict of one run, or None for times when it gave no verdict."""
    text = path.read_text(errors="replace")
    cycles = wall = cpu = None
    verdict = None
    for line in text.splitlines():
        match = CLOCK.match(line.strip())
        if match:
            cycles = int(match.group(2))
        match = WALL.search(line)
        if match:
            wall = float(match.group(1))
        match = CPU.search(line)
        if match:
            cpu = float(match.group(1))
        if line.startswith("BENCH PASS"):
            verdict = "pass"
        elif line.startswith("BENCH FAIL"):
            verdict = "fail"
    if wall is None:
        if not (path.parent / (path.name + ".cmd")).is_file():
            raise LogError(f"{path}: no time and no command file")
        return {"cycles": cycles, "wall": None, "cpu": None, "verdict": verdict or "none"}
    if cycles is None or cpu is None or verdict is None:
        raise LogError(f"{path}: walltime without cycles, processor time or verdict")
    return {"cycles": cycles, "wall": wall, "cpu": cpu, "verdict": verdict}


def read_level(folder):
    runs = {}
    for netlist in ("synth", "final"):
        logs = sorted((folder / "gatesim" / netlist).glob("run.*.log"))
        if not logs:
            raise LogError(f"{folder}/gatesim/{netlist}: no run logs")
        for path in logs:
            match = LOG.match(path.name)
            if not match:
                raise LogError(f"{path}: unknown log name")
            name, start = match.groups()
            runs.setdefault(name, {}).setdefault(netlist, {})[start] = read_log(path)
    for name, netlists in runs.items():
        for netlist in ("synth", "final"):
            starts = netlists.get(netlist, {})
            missing = [start for start in STARTS if start not in starts]
            if missing:
                raise LogError(f"{folder}: run {name} on {netlist} lacks the starts {' '.join(missing)}")
    return runs


def summary(starts):
    """The slowest start, or None when some start gave no verdict."""
    if any(result["wall"] is None for result in starts.values()):
        cycles = next((result["cycles"] for result in starts.values() if result["cycles"]), None)
        return {"cycles": cycles, "wall": None, "cpu": None, "rate": None}
    slowest = max(starts.values(), key=lambda result: result["wall"])
    return {"cycles": slowest["cycles"], "wall": slowest["wall"], "cpu": slowest["cpu"],
            "rate": slowest["cycles"] / slowest["cpu"] / 1000 if slowest["cpu"] else None}


def text(value, form):
    return "no verdict" if value is None else form.format(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", type=pathlib.Path, help="sign-off output folders")
    parser.add_argument("--timeout-s", type=float, default=1200.0, help="the command's time-out of a run (s)")
    parser.add_argument("--over", type=float, default=0.75, help="list runs over this fraction of the time-out")
    parser.add_argument("--limit-s", type=float, help="fail when a run's wall time is over this, or it gave no verdict")
    arguments = parser.parse_args()

    over = []
    failing = []
    try:
        for folder in arguments.levels:
            runs = read_level(folder)
            print(f"{folder}")
            print(f"  {'run':58s} {'cycles':>9s} {'synth wall':>10s} {'kc/s':>5s} {'final wall':>10s} "
                  f"{'final cpu':>9s} {'kc/s':>5s} {'ratio':>5s}")
            for name in sorted(runs, key=lambda name: -(summary(runs[name]['final'])['cycles'] or 0)):
                synth = summary(runs[name]["synth"])
                final = summary(runs[name]["final"])
                ratio = synth["rate"] / final["rate"] if synth["rate"] and final["rate"] else None
                cycles = final["cycles"] or synth["cycles"]
                print(f"  {name:58s} {text(cycles, '{:9d}'):>9s} {text(synth['wall'], '{:8.0f} s'):>10s} "
                      f"{text(synth['rate'], '{:5.2f}'):>5s} {text(final['wall'], '{:8.0f} s'):>10s} "
                      f"{text(final['cpu'], '{:7.0f} s'):>9s} {text(final['rate'], '{:5.2f}'):>5s} "
                      f"{text(ratio, '{:5.2f}'):>5s}")
                for netlist, result in (("synth", synth), ("final", final)):
                    label = f"{folder.name} {netlist} {name}"
                    if result["wall"] is None:
                        over.append(f"{label}: no verdict within the time-out")
                        failing.append(label)
                        continue
                    if result["wall"] > arguments.over * arguments.timeout_s:
                        over.append(f"{label}: {result['wall']:.0f} s, "
                                    f"{100 * result['wall'] / arguments.timeout_s:.0f}% of the time-out")
                    if arguments.limit_s is not None and result["wall"] > arguments.limit_s:
                        failing.append(label)
    except LogError as error:
        print(f"gatesim times: {error}")
        return 1

    print(f"runs over {100 * arguments.over:.0f}% of the {arguments.timeout_s:.0f} s time-out, or without a verdict:"
          f" {len(over)}")
    for line in over:
        print(f"  {line}")
    if arguments.limit_s is not None:
        if failing:
            print(f"gatesim times: FAIL, {len(failing)} runs over {arguments.limit_s:.0f} s or without a verdict")
            return 1
        print(f"gatesim times: every run gave its verdict within {arguments.limit_s:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
