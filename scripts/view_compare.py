#!/usr/bin/env python3
"""Interface slacks through the timing models against flat timing."""
import argparse
import sys

INTERFACES = {
    "func": {
        "samples": "Samples in (smp_*)",
        "rpt_ready": "Report ready (rpt_ready)",
        "reports": "Reports out (rpt_data, rpt_valid)",
        "ring_in": "Ring in (ring_in_*)",
        "ring_out": "Ring out (ring_out_*)",
    },
    "shift": {
        "scan_in": "Scan in (scan_in)",
        "resets": "Resets (core_rst_n, ring_rst_n)",
        "tester_in": "Other inputs (smp_*, rpt_ready, ring_in_*)",
        "scan_out": "Scan out (scan_out)",
        "tester_out": "Other outputs (rpt_*, ring_out_*)",
    },
}


def read_table(path, interfaces):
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
            if name not in interfaces:
                raise ValueError(f"{path}:{number}: unknown interface '{name}'")
            if "none" in (setup, hold):
                raise ValueError(f"{path}:{number}: {name} has no timed path")
            table[name] = (float(setup), float(hold))
    missing = set(interfaces) - set(table)
    if missing:
        raise ValueError(f"{path}: no slack for {', '.join(sorted(missing))}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "FLAT", "MODEL"),
                        help="mode, corner, flat slack table and model slack table")
    parser.add_argument("--limit", type=float, default=5.0, help="largest optimism of the model in ps")
    parser.add_argument("--out", help="table in reStructuredText")
    args = parser.parse_args()

    rows = []
    failures = []
    for mode, corner, flat_path, model_path in args.check:
        if mode not in INTERFACES:
            print(f"view_compare: mode '{mode}' is none of {', '.join(INTERFACES)}")
            return 1
        try:
            flat = read_table(flat_path, INTERFACES[mode])
            model = read_table(model_path, INTERFACES[mode])
        except (OSError, ValueError) as error:
            print(f"view_compare: {error}")
            return 1
        for name, title in INTERFACES[mode].items():
            for index, check in enumerate(("setup", "hold")):
                difference = model[name][index] - flat[name][index]
                rows.append((title, mode, corner, check, flat[name][index], model[name][index], difference))
                if difference > args.limit:
                    failures.append(f"{title} {check}, {mode} at {corner}: "
                                    f"the model reads {difference:.1f} ps better than flat timing")

    # Print the table and write it for the run record
    widths = (42, 5, 6, 5, 10, 10, 10)
    rule = "  ".join("=" * width for width in widths)
    heads = ("Interface", "Mode", "Corner", "Check", "Flat (ps)", "Model (ps)", "Diff (ps)")
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for title, mode, corner, check, flat, model, difference in rows:
        cells = (title, mode, corner, check, f"{flat:+.1f}", f"{model:+.1f}", f"{difference:+.2f}")
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")

    # Name the largest difference of each model, then of all
    for mode, corner, _, _ in args.check:
        own = [row for row in rows if row[1:3] == (mode, corner)]
        largest = max(own, key=lambda row: abs(row[6]))
        print(f"view_compare: {mode} at {corner}: largest difference {largest[6]:+.2f} ps, {largest[0]} {largest[3]}")
    largest = max(rows, key=lambda row: abs(row[6]))
    print(f"view_compare: largest difference {largest[6]:+.2f} ps, {largest[0]} {largest[3]}, {largest[1]} at {largest[2]} "
          "(positive: the model reads better)")
    for failure in failures:
        print(f"view_compare: FAIL {failure}")
    if failures:
        return 1
    print(f"view_compare: PASS, no interface reads more than {args.limit:.0f} ps better through the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
