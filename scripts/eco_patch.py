#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists."""

import argparse
import collections
import gzip
import hashlib
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z0-9_]+)\s*;")


def unescape(name):
    # Drop the escape of a name and of the brackets inside it, which the routed netlist keeps
    name = name.strip()
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\[", "[").replace("\\]", "]")


def read_library(lib_files):
    # Take each cell's output pins and their functions from its Liberty
    outputs = collections.defaultdict(set)
    functions = collections.defaultdict(dict)
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and match:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                    functions[cell][pin] = eval("lambda v: " + text)
    return outputs, functions


WIDTH = 2048

# Cones whose value is nearly constant over the random words tell little apart, so their nets are not reused
SPARSE = 64
MASK = (1 << WIDTH) - 1


def random_word(key):
    # Give a leaf the same random word in both netlists
    digest = b"".join(hashlib.sha512(f"{key}:{part}".encode()).digest() for part in range(WIDTH // 512))
    return int.from_bytes(digest, "little") & MASK


def cell_function(master):
    # Drop the drive strength and threshold flavour
    return re.sub(r"x[0-9p]+(_ASAP7.*)?$", "", master)


def bus_bits(name, width):
    if width is None:
        return [name]
    high, low = (int(part) for part in width.strip()[1:-1].split(":"))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, outputs, functions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        text = pathlib.Path(path).read_text()
        body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
        statement = ""
        for line in body.splitlines():
            match = PORT.match(line)
            if match:
                target = self.inputs if match.group(1) == "input" else self.outputs
                target.update(bus_bits(match.group(3), match.group(2)))
                continue
            if line.strip().startswith(("wire", "assign", "endmodule", "//")) or not line.strip():
                if not statement:
                    continue
            statement += line + "\n"
            if statement.rstrip().endswith(");"):
                match = INSTANCE.match(statement.replace("\n", " "))
                if match:
                    master, name, pins = match.groups()
                    connections = {}
                    for pin, net in CONNECTION.findall(pins):
                        if net.startswith("{"):
                            # A bus joined from nets, its most significant bit first
                            parts = [unescape(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                            for bit, part in enumerate(reversed(parts)):
                                connections[f"{pin}[{bit}]"] = part
                        else:
                            connections[pin] = unescape(net)
                    self.cells[unescape(name)] = (master, connections)
                statement = ""
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.cells = {name: cell for name, cell in self.cells.items() if cell[1]}
        for name, (master, connections) in self.cells.items():
            if master not in outputs:
                raise SystemExit(f"eco patch: no Liberty direction for {master}")
            for pin, net in connections.items():
                if pin in outputs[master] or pin.split("[")[0] in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.outputs_of = outputs
        self.functions = functions
        self.memo = {}

    def is_leaf(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def signature(self, net):
        # Simulate the cone behind a net from random words at registers, macros and ports
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                if current in self.inputs:
                    self.memo[current] = random_word(f"port:{current}")
                else:
                    self.memo[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            name, pin = source
            master, connections = self.cells[name]
            if self.is_leaf(name):
                self.memo[current] = random_word(f"leaf:{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if p not in self.outputs_of[master]}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            for out_pin in self.outputs_of[master]:
                if out_pin in connections:
                    if out_pin not in self.functions[master]:
                        raise SystemExit(f"eco patch: no function for {master}/{out_pin}")
                    self.memo[connections[out_pin]] = self.functions[master][out_pin](values) & MASK
            stack.pop()
        return self.memo[net]

    def endpoint_inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items()
                if pin not in self.outputs_of[master] and pin.split("[")[0] not in self.outputs_of[master]}


def main():
    parser = argparse.ArgumentParser(description="Write the cells and connections that turn one netlist into another.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the cells")
    parser.add_argument("--prefix", default="eco1", help="name prefix of new cells and nets")
    parser.add_argument("--max-loads", type=int, default=4, help="new loads that a reused routed net may take")
    parser.add_argument("--out", required=True, help="change list for the layout script")
    arguments = parser.parse_args()

    outputs, functions = read_library(arguments.lib)
    print("eco patch: reading the netlists", flush=True)
    old = Netlist(arguments.old, outputs, functions)
    new = Netlist(arguments.new, outputs, functions)
    routed = Netlist(arguments.routed, outputs, functions)
    print(f"eco patch: {len(old.cells)} cells before, {len(new.cells)} after, {len(routed.cells)} routed", flush=True)

    # Place each routed driver from the DEF, and the changed unit at the mean of its cells
    places = {}
    in_components = False
    for line in pathlib.Path(arguments.def_file).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    # Index the routed nets by the value that their cone gives
    routed_by_value = collections.defaultdict(list)
    for net, (name, pin) in routed.driver.items():
        routed_by_value[routed.signature(net)].append(net)
    for net in routed.inputs:
        routed_by_value[routed.signature(net)].append(net)

    # Compare every register, gate, macro and output by the cones at its inputs
    changed = []
    added = []
    for name in sorted(new.cells):
        if not new.is_leaf(name):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        if cell_function(old.cells[name][0]) != cell_function(new.cells[name][0]):
            raise SystemExit(f"eco patch: {name} changes cell, {old.cells[name][0]} to {new.cells[name][0]}")
        new_pins = {pin: new.signature(net) for pin, net in new.endpoint_inputs(name).items()}
        old_pins = {pin: old.signature(net) for pin, net in old.endpoint_inputs(name).items()}
        if new_pins != old_pins:
            changed.append(name)
    removed = sorted(name for name in old.cells if old.is_leaf(name) and name not in new.cells)
    changed_outputs = sorted(port for port in new.outputs
                             if port in new.driver and new.signature(port) != old.signature(port))
    print(f"eco patch: {len(added)} registers added, {len(changed)} changed, {len(removed)} removed, "
          f"{len(changed_outputs)} outputs changed", flush=True)
    if removed or changed_outputs:
        raise SystemExit("eco patch: removed registers and changed outputs are not handled")

    units = {name.split(".")[0] for name in added + changed}
    unit_places = [place for name, place in places.items() if name.split(".")[0] in units]
    if not unit_places:
        raise SystemExit(f"eco patch: no placed cell of {' '.join(sorted(units))} in the DEF")
    centre = (sum(x for x, _ in unit_places) / len(unit_places), sum(y for _, y in unit_places) / len(unit_places))

    def distance(net):
        source = routed.driver.get(net)
        place = places.get(source[0]) if source else None
        if place is None:
            return float("inf")
        return abs(place[0] - centre[0]) + abs(place[1] - centre[1])

    # Copy each changed cone from the new netlist, reusing nets whose cone the routed design already holds
    # A routed net takes at most a few new loads: beyond that the next net of the same value is taken, or the
    # driver is copied for the new loads, so that the change does not slow the frozen design's paths.
    def build():
        lines = []
        made = {}
        counter = [0]
        use = collections.Counter()

        def realize(net):
            if net in made:
                return made[net]
            source = new.driver.get(net)
            if source is None:
                if net not in new.inputs:
                    raise SystemExit(f"eco patch: net {net} has no driver")
                made[net] = f"port:{net}"
                return made[net]
            name, pin = source
            if new.is_leaf(name) and name not in routed.cells:
                made[net] = f"pin:{name}/{pin}"
                return made[net]
            # Take the nearest routed net of the same value that has room, else copy the driver
            # A register's output has no driver to copy, so its nearest net takes the load regardless.
            # Constants and nearly constant cones are copied, because 2,048 random words cannot tell two
            # rare decodes apart: two registers of the first build read a wrong decode this way.
            value = new.signature(net)
            ones = bin(value).count("1")
            informative = SPARSE <= ones <= WIDTH - SPARSE
            candidates = routed_by_value.get(value, []) if informative or new.is_leaf(name) else []
            roomy = [candidate for candidate in candidates if use[candidate] < arguments.max_loads]
            if new.is_leaf(name) and not roomy:
                roomy = candidates
            if roomy:
                best = min(roomy, key=lambda candidate: (distance(candidate), candidate))
                use[best] += 1
                return f"net:{best}"
            if new.is_leaf(name):
                raise SystemExit(f"eco patch: the routed design has no net of {name}/{pin}")
            master, connections = new.cells[name]
            counter[0] += 1
            cell = f"{arguments.prefix}_cell_{counter[0]}"
            lines.append(f"cell\t{cell}\t{master}")
            for out_pin in sorted(p for p in connections if p in outputs[master]):
                made[connections[out_pin]] = f"new:{arguments.prefix}_net_{counter[0]}_{out_pin}"
                lines.append(f"connect\t{cell}\t{out_pin}\t{made[connections[out_pin]]}")
            for in_pin, in_net in sorted(connections.items()):
                if in_pin not in outputs[master]:
                    lines.append(f"connect\t{cell}\t{in_pin}\t{realize(in_net)}")
            return made[net]

        clock_groups = {}
        for name in added:
            master, connections = new.cells[name]
            lines.append(f"register\t{name}\t{master}")
            for pin in sorted(p for p in connections if p in outputs[master]):
                made[connections[pin]] = f"pin:{name}/{pin}"
        for name in added + changed:
            master, connections = new.cells[name]
            for pin, net in sorted(new.endpoint_inputs(name).items()):
                if name in changed and new.signature(net) == old.signature(old.cells[name][1][pin]):
                    continue
                if pin == "CLK":
                    # Hang a new register beside a register of the same clock cone
                    group = new.signature(net)
                    peers = [peer for peer in old.cells if old.is_leaf(peer) and peer.startswith(name.split(".")[0])
                             and old.cells[peer][1].get("CLK") and old.signature(old.cells[peer][1]["CLK"]) == group]
                    if not peers:
                        raise SystemExit(f"eco patch: no register shares the clock of {name}")
                    key = hashlib.sha1(str(group).encode()).hexdigest()[:12]
                    clock_groups.setdefault(key, peers)
                    lines.append(f"clock\t{name}\t{key}")
                    continue
                lines.append(f"{'connect' if name in added else 'reconnect'}\t{name}\t{pin}\t{realize(net)}")
        for group, peers in clock_groups.items():
            lines.append("peers\t" + group + "\t" + "\t".join(peers))
        for name in added:
            lines.append(f"scan\t{name}")
        return lines, made

    lines, made = build()

    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    cells = sum(1 for line in lines if line.startswith("cell\t"))
    reused = len({line.split("\t")[3] for line in lines if line.startswith("connect\t") and "\tnet:" in line})
    print(f"eco patch: {cells} gates copied, {reused} nets of the routed design reused, {len(added)} registers added, "
          f"{len(changed)} registers rewired", flush=True)
    for name in changed:
        print(f"eco patch: rewired {name}")
    print(f"eco patch: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
