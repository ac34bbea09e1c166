#!/usr/bin/env python3
"""Flushes a pattern through every scan chain of a stitched netlist.

The chain file lists each chain as the layout flow stitched it:

    chain PORT CLOCK scan_in[PORT] scan_out[PORT] LENGTH inverting 0|1
    one flop name a line
    end
"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unreadable(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line:
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) inverting ([01])", line)
        if not header:
            raise Unreadable(f"line {index}: '{line}'")
        port, clock, scan_in, scan_out, length, inverting = header.groups()
        if not port == scan_in == scan_out:
            raise Unreadable(f"line {index}: chain {port} joins scan_in[{scan_in}] to scan_out[{scan_out}]")
        if int(port) in chains:
            raise Unreadable(f"line {index}: chain {port} twice")
        members = []
        while index < len(lines) and lines[index] != "end":
            if " " in lines[index] or not lines[index]:
                raise Unreadable(f"line {index + 1}: '{lines[index]}'")
            members.append(lines[index])
            index += 1
        if index == len(lines):
            raise Unreadable(f"chain {port} has no end")
        index += 1
        if len(members) != int(length) or not members:
            raise Unreadable(f"chain {port} declares {length} flops and lists {len(members)}")
        chains[int(port)] = (clock, int(length), int(inverting), members)
    return chains


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);",
                                              module.group(2)):
        for name in names.split(","):
            ports[name.strip()] = (direction, width.replace(" ", ""))
    listed = [name.strip() for name in module.group(1).split(",")]
    if not ports or sorted(listed) != sorted(ports):
        raise Unreadable(f"ports of {top} not declared in the non-ANSI style")
    return ports


INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)", re.S)


def trace_chains(path, top, chains):
    """Follows every chain of the netlist from scan_in to scan_out and compares it with the file."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"no module {top}")

    # scan inputs and the buffers, inverters and assignments between flops
    scan_loads = defaultdict(list)
    scan_output = {}
    followers = defaultdict(list)
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        assignment = ASSIGN.fullmatch(statement)
        if assignment:
            followers[assignment.group(2)].append(assignment.group(1))
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            continue
        name = instance.group(2).lstrip("\\")
        pins = dict(PIN.findall(instance.group(3)))
        if "SI" in pins and "QN" in pins:
            scan_loads[pins["SI"]].append(name)
            scan_output[name] = pins["QN"]
        elif set(pins) == {"A", "Y"}:
            followers[pins["A"]].append(pins["Y"])
    if not scan_output:
        raise Unreadable(f"no scan flops in {top}")

    def next_flops(net):
        reached = {net}
        pending = [net]
        flops = []
        while pending:
            current = pending.pop()
            flops += scan_loads.get(current, [])
            for follower in followers.get(current, []):
                if follower not in reached:
                    reached.add(follower)
                    pending.append(follower)
        return flops, reached

    faults = []
    on_chain = 0
    for port, (clock, length, inverting, members) in sorted(chains.items()):
        net = f"scan_in[{port}]"
        order = []
        while True:
            flops, reached = next_flops(net)
            if not flops:
                break
            if len(flops) > 1:
                faults.append(f"chain {port}: {net} feeds the scan input of {len(flops)} flops")
                break
            if flops[0] in order or len(order) > len(scan_output):
                faults.append(f"chain {port}: loops back to {flops[0]}")
                break
            order.append(flops[0])
            net = scan_output[flops[0]]
        on_chain += len(order)
        if f"scan_out[{port}]" not in reached:
            faults.append(f"chain {port}: scan_in[{port}] does not reach scan_out[{port}]")
        if order != members:
            position = next((index for index, (found, listed) in enumerate(zip(order, members)) if found != listed),
                            min(len(order), len(members)))
            found = order[position] if position < len(order) else "the chain end"
            listed = members[position] if position < len(members) else "the chain end"
            faults.append(f"chain {port}: flop {position + 1} is {found} in the netlist, {listed} in the file")
    if on_chain != len(scan_output):
        faults.append(f"{len(scan_output) - on_chain} of {len(scan_output)} scan flops on no chain")
    return faults


def write_bench(path, top, ports, chains, clocks, holds, period):
    count = len(chains)
    lengths = ", ".join(str(chains[chain][1]) for chain in range(count))
    inverting = ", ".join(f"1'b{chains[chain][2]}" for chain in range(count))
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            value = "clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in holds:
            value = holds[name]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    with open(path, "w") as handle:
        handle.write(f"""package scan_chain_plan;
  localparam int CHAINS = {count};
  localparam real PERIOD_NS = {period};
  localparam int LENGTHS[CHAINS] = '{{{lengths}}};
  localparam bit INVERTING[CHAINS] = '{{{inverting}}};
endpackage

module scan_shift_dut (
  input logic clock,
  input logic [{count - 1}:0] scan_in,
  output logic [{count - 1}:0] scan_out
);
  {top} u_top (
{",{}".format(chr(10)).join(connections)}
  );
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order file of the layout flow")
    parser.add_argument("--top", default="sru")
    parser.add_argument("--count", type=int, default=12, help="number of chains expected")
    parser.add_argument("--clock", action="append", help="clock port, again for each (default clk, reg_clk)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--out", default=os.environ.get("CHECKS_OUT", os.path.join(ROOT, "build", "checks")))
    parser.add_argument("--time-limit", type=int, default=int(os.environ.get("CHECK_TIME_LIMIT", "1800")))
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk", "reg_clk"]
    holds = dict(hold.split("=", 1) for hold in arguments.hold or ["rst_n=1'b1", "reg_rst_n=1'b1"])

    try:
        chains = read_chains(arguments.chains)
        ports = read_ports(arguments.netlist, arguments.top)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL scan_shift: cannot read the inputs: {error}")
        return 1
    if sorted(chains) != list(range(arguments.count)):
        print(f"FAIL scan_shift: expected chains 0 to {arguments.count - 1}, the file has {sorted(chains)}")
        return 1
    for port in clocks + list(holds) + ["scan_en", "scan_in", "scan_out"]:
        if port not in ports:
            print(f"FAIL scan_shift: {arguments.top} has no port {port}")
            return 1
    for chain, (clock, length, inverting, members) in chains.items():
        if clock not in clocks:
            print(f"FAIL scan_shift: chain {chain} is on {clock}, not a clock of the shift")
            return 1

    # The shift alone would pass a file whose flop order differs from the
    # netlist, so every chain is traced through the netlist first.
    try:
        faults = trace_chains(arguments.netlist, arguments.top, chains)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL scan_shift: cannot trace the chains: {error}")
        return 1
    for fault in faults[:20]:
        print(f"SCAN {fault}")
    if faults:
        more = f", and {len(faults) - 1} more" if len(faults) > 1 else ""
        print(f"FAIL scan_shift: {faults[0]}{more}")
        return 1
    print(f"SCAN order of {len(chains)} chains matches the netlist")

    work = os.path.join(arguments.out, "scan_shift")
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "scan_shift_dut.sv")
    write_bench(bench, arguments.top, ports, chains, clocks, holds, arguments.period)

    libraries = os.path.join(work, "libraries")
    with open(libraries, "w") as handle:
        models = subprocess.run([os.path.join(ROOT, "checks", "cell_models.sh"), os.path.join(arguments.out, "cells")],
                                stdout=handle)
    if models.returncode != 0:
        print("FAIL scan_shift: no cell models")
        return 1
    sources = os.path.join(work, "sources")
    with open(sources, "w") as handle:
        handle.write("\n".join([bench, os.path.abspath(arguments.netlist),
                                os.path.join(ROOT, "tb", "models", "fakeram_256x128.sv"),
                                os.path.join(ROOT, "checks", "scan_shift_tb.sv")]) + "\n")

    log = os.path.join(work, "scan_shift.log")
    try:
        run = subprocess.run([os.path.join(ROOT, "tools", "check_sim.sh"), log, "scan_shift_tb", sources, libraries],
                             timeout=arguments.time_limit)
    except subprocess.TimeoutExpired:
        print(f"FAIL scan_shift: time-out after {arguments.time_limit} s, see {log}")
        return 1

    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.startswith("SCAN ")]
    for line in lines[:-1][:40]:
        print(line)
    result = lines[-1] if lines else ""
    if run.returncode != 0 or not result.startswith("SCAN PASS"):
        print(f"FAIL scan_shift: {result[len('SCAN FAIL: '):] if result.startswith('SCAN FAIL') else 'no result'}"
              f", simulator exit {run.returncode}, see {log}")
        return 1
    print(f"PASS scan_shift: {result[len('SCAN PASS: '):]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
