"""Table of used spare cells"""
import collections
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
TIE_NET = re.compile(r"spare_\d+_tie_net_\d+")
FIELDS = 4


class TableError(Exception):
    def __init__(self, message, status):
        super().__init__(message)
        self.status = status


def read_rows(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}", 2)

    # Skip blank lines, comments and the header, as the layout flow does
    rows = []
    seen = set()
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.split("\t")
        if len(fields) != FIELDS or not all(fields):
            raise TableError(f"{path} line {number} has {len(fields)} fields, expected {FIELDS}: {line}", 2)
        if tuple(fields[:2]) in seen:
            raise TableError(f"{path} line {number} moves {fields[0]}/{fields[1]} a second time", 2)
        seen.add(tuple(fields[:2]))
        rows.append(tuple(fields))
    if not rows:
        raise TableError(f"{path} has no rows", 2)
    return rows


def island_tie_net(instance, net):
    """Whether the net is a tie net of the spare's own island."""
    match = SPARE_NAME.fullmatch(instance)
    return bool(match) and re.fullmatch(rf"spare_{match.group(1)}_tie_net_\d+", net) is not None


def used_spares(rows, instances):
    """Kind of each used spare, by name."""
    spares = {}
    for instance, *_ in rows:
        if instance.startswith("spare_"):
            match = SPARE_NAME.fullmatch(instance)
            if not match:
                raise TableError(f"{instance} is named like no spare cell", 2)
            spares[instance] = match.group(2)
        if instance not in instances:
            what = "used spare" if instance.startswith("spare_") else "cell"
            raise TableError(f"the table's {what} {instance} is not in the layout", 1)
    return spares


def load(path, instances, program):
    """Rows and used spares of a table, checked against the layout's instance names; exits on a fault."""
    try:
        rows = read_rows(path)
        spares = used_spares(rows, instances)
    except TableError as error:
        if error.status == 2:
            print(f"FAIL {program} cannot run: {error}")
        else:
            print(f"FAIL {error}")
        sys.exit(error.status)
    kinds = collections.Counter(spares.values())
    listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"{program}: {len(spares)} used spares in {path} ({listed or 'none'}), {len(rows)} pins listed")
    return rows, spares
