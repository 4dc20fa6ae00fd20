#!/usr/bin/env python3
"""Scan enables of a netlist held to scan_en_i AND test mode: scan_enable_check.py NETLIST"""

import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d|dlyb)_\d+$")
OUTPUTS = ("X", "Y", "Q", "p2c", "L_HI", "L_LO")


def read_netlist(path):
    """Instances with their cell and pins, and the driver of each net."""
    text = open(path).read()
    instances = {}
    drivers = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
        for pin in OUTPUTS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, cell, pin)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        drivers.setdefault(target, ("assign", "assign", source))
    return instances, drivers


def source_of(drivers, net):
    """The first driver that is not a buffer, and the net it drives."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, cell, pin = drivers[net]
        if cell == "assign":
            net = pin
            continue
        return name, cell, net
    return None, None, net


def scan_enable_source(instances, drivers, net):
    """Follows buffers back to the gate that makes the scan enable."""
    while True:
        name, cell, net = source_of(drivers, net)
        if name is None or not BUFFER.match(cell):
            return name, cell, net
        net = instances[name][1]["A"]


def check(path):
    instances, drivers = read_netlist(path)
    flops = [name for name, (cell, _pins) in instances.items() if SCAN_FLOP.match(cell)]
    if not flops:
        return [f"{path} holds no scan flop"], 0
    problems = []
    gates = {}
    for flop in flops:
        enable = instances[flop][1].get("SCE", "")
        name, cell, net = scan_enable_source(instances, drivers, enable)
        gates.setdefault((name, cell, net), []).append(flop)

    for (name, cell, net), flops_of_gate in gates.items():
        example = flops_of_gate[0]
        if name is None:
            problems.append(f"{len(flops_of_gate)} scan flops ({example}) take SCE from {net}, which no gate drives")
            continue
        pins = instances[name][1]
        if re.match(r"sg13g2_inv_\d+$", cell):
            inner, inner_cell, _net = scan_enable_source(instances, drivers, pins["A"])
            if inner is None or not re.match(r"sg13g2_nand2_\d+$", inner_cell):
                problems.append(f"scan enable {net} ({example}) is the inverse of {inner_cell}, not of a NAND")
                continue
            inputs = [instances[inner][1][pin] for pin in ("A", "B")]
        elif re.match(r"sg13g2_and2_\d+$", cell):
            inputs = [pins[pin] for pin in ("A", "B")]
        else:
            problems.append(f"scan enable {net} ({example}) comes from {name} ({cell}), not from an AND")
            continue

        kinds = []
        for input_net in inputs:
            source, source_cell, source_net = scan_enable_source(instances, drivers, input_net)
            if source_cell and "IOPadIn" in source_cell and "scan_en" in source:
                kinds.append("scan_en_i")
            elif source_cell and re.match(r"sg13g2_s?dfrbpq?_\d+$", source_cell) \
                    and "u_tap.test_mode" in source.replace("\\", ""):
                kinds.append("test_mode")
            else:
                kinds.append(f"{source_net} from {source_cell}")
        if sorted(kinds) != ["scan_en_i", "test_mode"]:
            problems.append(f"scan enable {net} ({len(flops_of_gate)} flops, {example}) is the AND of {kinds}")
    return problems, len(flops)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    problems, count = check(sys.argv[1])
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"SCAN ENABLE FAIL {len(problems)} problems")
        return 1
    print(f"SCAN ENABLE PASS all {count} scan flops take SCE from scan_en_i AND test mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
