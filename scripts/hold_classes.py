#!/usr/bin/env python3
"""Hold buffers of a layout netlist by the class of path that they delay"""

import argparse
import re
import sys

from gate_netlist import Graph, NetlistError, default_lef_files, is_flop, read_lef, read_verilog

# Buffers that timing repair adds for hold carry this instance name. Anything else that
# only buffers (rebuffer, input, output) is not counted here.
HOLD_NAME = re.compile(r"^hold\d+$")

CROSSING_NAME = re.compile(r"cdc|sync", re.I)
CLASSES = ["scan Q to SI", "input port", "output port", "SRAM input", "crossing", "functional"]


def cell_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def chain_ends(graph, index, hold):
    """Loads (instance, pin) at the end of the hold-buffer tree that starts at instance index."""
    ends = []
    stack = [index]
    while stack:
        current = stack.pop()
        for pin in graph.output_pins(current):
            for load in graph.net_loads(graph.pin_net(current, pin)):
                if load[0] >= 0 and load[0] in hold:
                    stack.append(load[0])
                else:
                    ends.append(load)
    return ends


def chain_start(graph, index, hold):
    """Driver (instance, pin) ahead of the hold-buffer chain through instance index."""
    current = index
    while True:
        net = graph.pin_net(current, graph.input_pins(current)[0])
        drivers = graph.net_drivers(net)
        if len(drivers) != 1:
            raise NetlistError(f"{graph.name(current)}: input net {net} has {len(drivers)} drivers")
        driver = drivers[0]
        if driver[0] >= 0 and driver[0] in hold:
            current = driver[0]
            continue
        return driver


def unit_of(name):
    first = name.split(".")[0]
    return "lanes" if first.startswith("g_lane") else first


def delayed_registers(graph, index, hold):
    return {graph.name(instance) for instance, pin in chain_ends(graph, index, hold)
            if instance >= 0 and is_flop(graph.cell(instance)) and pin == "D"}


def classify(graph, index, hold, units=None):
    start = chain_start(graph, index, hold)
    if start[0] == -1:
        return "input port"
    ends = chain_ends(graph, index, hold)
    if not ends:
        raise NetlistError(f"{graph.name(index)} drives nothing")
    kinds = set()
    for instance, pin in ends:
        if instance == -1:
            kinds.add("output port")
        elif graph.is_macro(instance):
            kinds.add("SRAM input")
        elif is_flop(graph.cell(instance)) and pin == "SI":
            kinds.add("scan Q to SI")
        elif CROSSING_NAME.search(graph.name(instance)):
            kinds.add("crossing")
        else:
            kinds.add("functional")
    for kind in CLASSES:
        if kind in kinds:
            if kind == "functional" and units is not None:
                unit = unit_of(graph.name(ends[0][0]))
                units[unit] = units.get(unit, 0) + 1
            return kind
    raise NetlistError(f"{graph.name(index)}: no class")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and SRAMs)")
    parser.add_argument("--by-unit", action="store_true", help="also count the functional ones by the unit of their first load")
    parser.add_argument("--registers", help="write the registers whose data input a functional hold buffer delays")
    args = parser.parse_args()

    try:
        lef_files = args.lef or default_lef_files()
        lef = read_lef(lef_files)
        areas = cell_areas(lef_files)
        module = read_verilog(args.netlist)
        graph = Graph(module, lef)
        hold = {i for i, inst in enumerate(module.instances) if HOLD_NAME.match(inst.name)}
        counts = {kind: 0 for kind in CLASSES}
        area = {kind: 0.0 for kind in CLASSES}
        masters = {}
        units = {} if args.by_unit else None
        registers = set()
        for index in sorted(hold):
            kind = classify(graph, index, hold, units)
            if kind == "functional" and args.registers:
                registers |= delayed_registers(graph, index, hold)
            counts[kind] += 1
            area[kind] += areas[graph.cell(index)]
            masters[graph.cell(index)] = masters.get(graph.cell(index), 0) + 1
    except NetlistError as error:
        sys.exit(f"hold classes: {error}")

    print(f"hold buffers of {args.netlist}")
    print(f"  {'class':16s} {'count':>7s} {'area um2':>9s}")
    for kind in CLASSES:
        print(f"  {kind:16s} {counts[kind]:7d} {area[kind]:9.1f}")
    print(f"  {'total':16s} {sum(counts.values()):7d} {sum(area.values()):9.1f}")
    print("  by cell: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
    print(f"  cells in the netlist: {len(module.instances)}")
    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(registers)))
        print(f"  {len(registers)} registers behind functional hold buffers written to {args.registers}")
    if units is not None:
        print("  functional by unit: " + ", ".join(f"{name} {count}" for name, count in
                                                   sorted(units.items(), key=lambda item: -item[1])))


if __name__ == "__main__":
    main()
