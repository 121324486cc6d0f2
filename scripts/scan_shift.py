#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist"""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

import spare_table

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MODEL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = ("R", "L", "SL")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module prach\b.*?^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path} has no module prach")
    driver = {}
    instances = {}
    aliases = {}
    for statement in module.group(0).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "inout", "endmodule")):
            continue
        match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if match:
            aliases[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: statement not understood: {statement[:80]}")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    return instances, driver, aliases


def buffered_source(net, instances, driver):
    """Net behind a row of buffers and inverters, and whether the row inverts."""
    inverted = False
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            break
        master, pins = instances[source[0]]
        if master.startswith(("INV", "CKINV")):
            inverted = not inverted
        elif not master.startswith(("BUF", "HB")):
            break
        net = pins.get("A", "")
    return net, inverted


def trace_chain(index, instances, driver, aliases, members):
    """Walk back from scan_out[index]; return flip-flops, inverting stages and the start net, and collect the flip-flops."""
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    flops = 0
    seen = set()

    # Step back over the port buffer to the scan enable gate
    net, port_inverted = buffered_source(net, instances, driver)
    inversions = int(port_inverted)
    gate = driver.get(net)
    if gate is None:
        return 0, 0, f"undriven {net}"
    master, pins = instances[gate[0]]
    sources = [buffered_source(pins.get(pin, ""), instances, driver) for pin in ("A", "B")]
    if not master.startswith("AND2") or ("scan_en", False) not in sources:
        return 0, 0, f"scan_out[{index}] does not leave through an AND with scan_en ({master})"
    net = pins["A"] if sources[1] == ("scan_en", False) else pins["B"]
    while True:
        if net == f"scan_in[{index}]":
            return flops, inversions, net
        source = driver.get(net)
        if source is None or source[0] in seen:
            return flops, inversions, net
        seen.add(source[0])
        master, pins = instances[source[0]]
        if master.startswith("SDFH") and source[1] == "QN":
            flops += 1
            members.add(source[0])
            inversions += 1
            net = pins.get("SI", "")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif master.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins.get("A", "")
        else:
            return flops, inversions, f"{net} from {master} {source[0]}"


def write_cell_models(model_dir, physical_masters, work):
    """Copy the kit's RVT models once per flavour, since the kit ships RVT models alone."""
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for group in MODEL_GROUPS:
        found = glob.glob(os.path.join(model_dir, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckError(f"{len(found)} models of {group} in {model_dir}")
        with open(found[0]) as handle:
            text = handle.read()
        for flavour in FLAVOURS:
            path = os.path.join(folder, f"{group}_{flavour}.v")
            with open(path, "w") as handle:
                handle.write(re.sub(r"\b(module \w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))
            paths.append(path)
    physical = os.path.join(folder, "physical.v")
    with open(physical, "w") as handle:
        for master in sorted(physical_masters):
            handle.write(f"module {master};\nendmodule\n")
    paths.append(physical)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--testbench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--macros", default="sim", help="folder of the macro models")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--used-spares", metavar="TABLE", help="table of the spare cells that a change in metal uses")
    args = parser.parse_args()

    simulator = os.environ.get("SCAN_SIM", "")
    if not simulator:
        raise CheckError("SCAN_SIM is not set")
    for path in (args.testbench, args.cells, args.macros):
        if not os.path.exists(path):
            raise CheckError(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # Trace every chain from scan_out back to scan_in
    print(f"scan_shift: reading {args.netlist}")
    instances, driver, aliases = read_netlist(args.netlist)
    used = {}
    if args.used_spares:
        _, used = spare_table.load(args.used_spares, instances, "scan_shift")

    # Leave the spare flip-flops out, which are in no chain until a fix puts them to use
    flip_flops = [name for name, (master, _) in instances.items() if master.startswith("SDFH")]
    used_flops = [name for name in flip_flops if name in used]
    scan_flops = sum(1 for name in flip_flops if not name.startswith("spare_") or name in used)
    spare_flops = len(flip_flops) - scan_flops
    if args.used_spares:
        print(f"scan_shift: {len(instances)} instances, {scan_flops} scan flip-flops, of which {len(used_flops)} are used spares, "
              f"and {spare_flops} remaining spare ones")
    else:
        print(f"scan_shift: {len(instances)} instances, {scan_flops} scan flip-flops and {spare_flops} spare ones")
    lengths = []
    inverts = []
    broken = []
    members = set()
    for index in range(CHAINS):
        flops, inversions, start = trace_chain(index, instances, driver, aliases, members)
        print(f"  chain {index}: {flops} flip-flops, {inversions} inverting stages, from {start}")
        if start != f"scan_in[{index}]" or flops == 0:
            broken.append(f"chain {index} starts at {start}, not at scan_in[{index}]")
        lengths.append(max(flops, 1))
        inverts.append(inversions % 2)
    if sum(lengths) != scan_flops:
        broken.append(f"the chains hold {sum(lengths)} of {scan_flops} scan flip-flops")
    for name in used_flops:
        if name not in members:
            broken.append(f"used spare flip-flop {name} is in no chain")

    # Hand the chains to the testbench
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {CHAINS};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
    physical = {master for master, _ in instances.values() if master.startswith(PHYSICAL_ONLY)}
    sources = write_cell_models(args.cells, physical, args.work)
    sources += sorted(glob.glob(os.path.join(args.macros, "fakeram*.sv")))
    sources += [os.path.abspath(args.netlist), os.path.abspath(args.testbench)]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.work)}\n")
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    # Shift in shift mode
    log = os.path.join(args.work, "simulation.log")
    command = shlex.split(simulator) + ["-f", file_list]
    print(f"scan_shift: simulating, log {log}")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("scan shift", "ERROR", "SCAN SHIFT")):
                print(f"  {line.rstrip()}")
        result = process.wait()
    with open(log) as handle:
        verdict = [line.strip() for line in handle if line.startswith("SCAN SHIFT")]

    for item in broken:
        print(f"FAIL {item}")
    if result != 0 and not verdict:
        raise CheckError(f"the simulator stopped with exit {result} and no verdict, see {log}")
    if verdict != ["SCAN SHIFT PASS"] or result != 0 or broken:
        print(f"scan_shift: FAIL ({verdict[0] if verdict else 'no verdict'}, exit {result})")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL scan_shift cannot run: {error}")
        sys.exit(2)
