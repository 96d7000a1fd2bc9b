#!/usr/bin/env python3
"""Fit of a patch netlist onto the spare cells of a layout, by kind and by distance"""

import argparse
import json
import os
import re
import sys

import gate_netlist as gn

SPARE_RE = re.compile(r"^spare_(?P<module>.+)_(?P<tie>tie)?(?P<index>\d+)$")
PLACEMENT_RE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


class FitError(Exception):
    pass


def read_plan(path):
    try:
        with open(path) as handle:
            plan = json.load(handle)
    except OSError as error:
        raise FitError(f"cannot read the plan: {error}")
    except ValueError as error:
        raise FitError(f"{path}: not JSON: {error}")
    for key in ("cells", "modules"):
        if key not in plan:
            raise FitError(f"{path}: no '{key}'")
    try:
        kinds = [str(master) for master, _ in plan["cells"]]
        modules = {str(module["name"]): str(module["clock"]) for module in plan["modules"]}
    except (TypeError, ValueError, KeyError) as error:
        raise FitError(f"{path}: unreadable cells or modules (each with its clock): {error}")
    return plan, kinds, modules


def read_layout(path):
    """Placed components of a DEF: name (without escapes) -> (master, x_um, y_um)."""
    components = gn.read_def_components(path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise FitError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for statement in section.split(";"):
        match = PLACEMENT_RE.match(statement)
        if match:
            places[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    layout = {}
    for name, master in components:
        plain = name.replace("\\", "")
        if name in places:
            layout[plain] = (master, *places[name])
        else:
            layout[plain] = (master, None, None)
    return layout


def glob_regex(pattern):
    # only * and ? are wild, so that brackets of bit names match as written
    parts = []
    for character in pattern:
        parts.append(".*" if character == "*" else "." if character == "?" else re.escape(character))
    return re.compile("^" + "".join(parts) + "$")


def read_ports(path, module, registers, pins=None, queries=None):
    """Port bit -> sorted register names, from lines 'port direction pattern'.

    A pattern may end in /PIN (D, QN, or Q for the output of an inverter on QN): the bit's net is then
    the one on that pin of exactly one register, which pins[bit] receives as (register, pin)."""
    if not os.path.isfile(path):
        raise FitError(f"missing ports file {path}")
    bits_of = {port: module.bits(port) for port in module.ports}
    port_registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 3 and words[2] == "query":
                port, direction = words[:2]
                if direction != "input" or port not in module.directions or module.directions[port] != "input":
                    raise FitError(f"{path}:{number}: a query gives a one-bit input of the patch, not {port}")
                if queries is None:
                    raise FitError(f"{path}:{number}: a query is given, but this use takes registers alone")
                queries[port] = " ".join(words[3:])
                continue
            if len(words) != 3:
                raise FitError(f"{path}:{number}: unparsed line: {line.strip()}")
            port, direction, pattern = words
            pin = None
            if "/" in pattern:
                pattern, pin = pattern.rsplit("/", 1)
                if pin not in ("D", "QN", "Q"):
                    raise FitError(f"{path}:{number}: pin {pin} is not D, QN or Q")
                if direction == "output" and pin != "D":
                    raise FitError(f"{path}:{number}: an output of the patch takes a D pin, not {pin}")
            base = re.sub(r"\[\d+\]$", "", port)
            if base not in bits_of:
                raise FitError(f"{path}:{number}: the patch has no port {port}")
            bits = bits_of[base] if port == base else [port]
            if port != base and port not in bits_of[base]:
                raise FitError(f"{path}:{number}: {port} is outside the port's range")
            if module.directions[base] != direction:
                raise FitError(f"{path}:{number}: {port} is an {module.directions[base]} of the patch, "
                               f"not an {direction}")
            regex = glob_regex(pattern)
            found = sorted(name for name in registers if regex.match(name))
            if not found:
                raise FitError(f"{path}:{number}: no register of the layout matches {pattern} (port {port})")
            if pin is not None:
                if len(found) != 1:
                    raise FitError(f"{path}:{number}: {pattern}/{pin} matches {len(found)} registers, not one")
                if pins is None:
                    raise FitError(f"{path}:{number}: a pin is given, but this use takes registers alone")
                for bit in bits:
                    if bit in pins and pins[bit] != (found[0], pin):
                        raise FitError(f"{path}:{number}: {port} has two nets")
                    pins[bit] = (found[0], pin)
            for bit in bits:
                port_registers.setdefault(bit, set()).update(found)
    missing = [bit for port in module.ports for bit in bits_of[port]
               if bit not in port_registers and bit not in (queries or {})]
    if missing:
        raise FitError(f"{path}: no register given for port {', '.join(gn.display_name(bit) for bit in missing)}")
    return {bit: sorted(names) for bit, names in port_registers.items()}


def net_layers(def_file, names):
    """Routing layers of some nets of a DEF."""
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    layers = {}
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head and head.group(1).replace("\\", "") in names:
            layers[head.group(1).replace("\\", "")] = sorted(set(re.findall(r"\b(M\d)\b", statement)))
    return layers


def resolve_queries(args, queries, port_registers, port_pins, registers, layout):
    """A queried port takes the layout's net of that function whose driver is nearest the registers
    of the patch's outputs, one with wires below M6 first; the driver stands in as its register."""
    import net_query
    if not args.netlist:
        raise FitError("ports given by a query need --netlist")
    graph = gn.Graph(gn.read_verilog(args.netlist), gn.read_lef(args.lef or gn.default_lef_files()))
    functions = net_query.read_functions(net_query.default_liberty())
    outputs = sorted({name for bit, (name, pin) in port_pins.items() if pin == "D" and bit in port_registers
                      and bit not in queries} & set(registers))
    if not outputs:
        raise FitError("no register pins to measure a queried net's distance from")
    centre = (sum(registers[name][0] for name in outputs) / len(outputs),
              sum(registers[name][1] for name in outputs) / len(outputs))
    for port, text in sorted(queries.items()):
        try:
            matches = net_query.find(graph, functions, text)
        except net_query.QueryError as error:
            raise FitError(f"query of {port}: {error}")
        layers = net_layers(args.def_file, {net.replace("\\", "") for net, _, _ in matches})
        choices = []
        for net, index, level in matches:
            plain = net.replace("\\", "")
            driver = graph.name(index).replace("\\", "")
            if driver not in layout or layout[driver][1] is None:
                continue
            above = any(int(layer[1:]) >= 6 for layer in layers.get(plain, []))
            x, y = layout[driver][1], layout[driver][2]
            choices.append((above, abs(x - centre[0]) + abs(y - centre[1]), plain, driver, (x, y), level))
        if not choices:
            raise FitError(f"query of {port}: no placed net of the layout computes {text}")
        _, _, net, driver, place, level = min(choices)
        print(f"spare_fit: {port} is net {net} (driver {driver}, depth {level}) of {len(matches)} for '{text}'")
        registers[driver] = place
        port_registers[port] = [driver]
        port_pins[port] = (driver, "NET:" + net)


def anchors_of(graph, port_registers, registers, clocks):
    """Each patch cell's anchor (x, y) in um.

    A cell on a port net takes the mean of those ports' registers. A cell among patch cells alone
    takes the mean of its neighbours' anchors, found in rounds from the ports inward. Clock nets and
    constants join nothing, because a spare flop's clock and its ties are wired already."""
    module = graph.module
    skip = set()
    for clock in clocks:
        if clock in module.directions:
            skip.update(graph.port_net(bit) for bit in module.bits(clock))
    for index, instance in enumerate(graph.instances):
        if gn.is_flop(instance.cell) and "CLK" in graph.instance_pins[index]:
            skip.add(graph.instance_pins[index]["CLK"])

    net_ports = {}
    for bit, names in port_registers.items():
        net_ports.setdefault(graph.port_net(bit), set()).update(names)
    net_cells = {}
    cell_nets = []
    for index in range(len(graph.instances)):
        nets = sorted({net for net in graph.instance_pins[index].values()
                       if net not in skip and not net.startswith("#")})
        cell_nets.append(nets)
        for net in nets:
            net_cells.setdefault(net, []).append(index)

    anchors = {}
    sources = {}
    for index, nets in enumerate(cell_nets):
        names = sorted(set().union(*[net_ports.get(net, set()) for net in nets]))
        if names:
            points = [registers[name] for name in names]
            anchors[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            sources[index] = f"{len(names)} register" + ("s" if len(names) > 1 else "")
    neighbours = [sorted({other for net in nets for other in net_cells[net] if other != index})
                  for index, nets in enumerate(cell_nets)]

    # rounds over the free cells, each from the anchors of the round before
    fixed = set(anchors)
    for _ in range(1000):
        moved = {}
        for index in range(len(graph.instances)):
            if index in fixed:
                continue
            near = [anchors[other] for other in neighbours[index] if other in anchors]
            if near:
                moved[index] = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
        change = max([abs(moved[i][0] - anchors[i][0]) + abs(moved[i][1] - anchors[i][1]) if i in anchors else 1.0
                      for i in moved] or [0.0])
        anchors.update(moved)
        if change < 1e-6:
            break
    for index in anchors:
        sources.setdefault(index, "neighbours")
    lost = [graph.name(index) for index in range(len(graph.instances)) if index not in anchors]
    if lost:
        raise FitError(f"no port reaches patch cells {', '.join(sorted(lost))}")
    return anchors, sources


def flop_clock(graph, index):
    # the patch port that clocks a flop, which must be its spare's module clock
    net = graph.instance_pins[index].get("CLK")
    for port in sorted(graph.module.directions):
        if net in {graph.port_net(bit) for bit in graph.module.bits(port)}:
            return port
    raise FitError(f"patch flop {graph.name(index)} is clocked by no port of the patch")


def fit(graph, anchors, spares, bound, module_clocks):
    """Nearest free spare of each cell's master, flops first, each group by name; a flop takes a spare
    whose module has its clock.

    Rows are (cell index, spare or None, distance or None, why none)."""
    order = sorted(range(len(graph.instances)),
                   key=lambda index: (not gn.is_flop(graph.cell(index)), graph.name(index)))
    free = dict(spares)
    rows = []
    for index in order:
        master = graph.cell(index)
        x, y = anchors[index]
        clock = flop_clock(graph, index) if gn.is_flop(master) else None
        choices = sorted((abs(sx - x) + abs(sy - y), name)
                         for name, (kind, sx, sy, spare_module) in free.items()
                         if kind == master and (clock is None or module_clocks[spare_module] == clock))
        if not choices:
            taken = any(kind == master and (clock is None or module_clocks[spare_module] == clock)
                        for kind, _, _, spare_module in spares.values())
            where = f" on {clock}" if clock else ""
            rows.append((index, None, None, f"every one{where} is taken" if taken else f"the layout has none{where}"))
            continue
        distance, name = choices[0]
        if distance > bound:
            rows.append((index, None, distance, f"nearest free {name} at {distance:.1f} um"))
            continue
        del free[name]
        rows.append((index, name, distance, ""))
    return rows


def kind_table(graph, spares, rows):
    needed, present, used = {}, {}, {}
    for index in range(len(graph.instances)):
        needed[graph.cell(index)] = needed.get(graph.cell(index), 0) + 1
    for kind, *_ in spares.values():
        present[kind] = present.get(kind, 0) + 1
    for index, spare, _, _ in rows:
        if spare:
            used[graph.cell(index)] = used.get(graph.cell(index), 0) + 1
    return [(kind, needed[kind], present.get(kind, 0), used.get(kind, 0)) for kind in sorted(needed)]


WEAK_KINDS = ("NOR2xp33", "NOR3xp33", "NAND3xp33")
BUFFER_KINDS = ("BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R")


def buffer_far_loads(graph, rows, spares, registers, ports, cells, beyond):
    """Spare buffers for the far loads of weak patch cells.

    The loads more than BEYOND um from a weak driver (an xp33 kind) move onto the output of the free
    spare buffer nearest to that driver, BUFx4 first, so that the buffer drives the long wire. The first release run of 1.7 (r51)
    broke the slew limit by 0.9 ps at two loads 25 and 40 um from a NOR3xp33."""
    if beyond is None:
        return []
    used = {spare for _, spare, _, _ in rows if spare}
    place_of = {cell["cell"]: cell["place_um"] for cell in cells}
    register_pins = {}
    for name, entry in ports.items():
        if entry["direction"] == "output":
            register_pins.setdefault(entry["net"], []).append(entry["register"])
    buffers = []
    for cell in cells:
        if not cell["kind"].startswith(WEAK_KINDS):
            continue
        net = cell["pins"]["Y"]
        source = cell["place_um"]
        far = []
        for other in cells:
            for pin, other_net in other["pins"].items():
                if other_net == net and pin != "Y" and other is not cell:
                    x, y = other["place_um"]
                    if abs(x - source[0]) + abs(y - source[1]) > beyond:
                        far.append((other, pin, (x, y)))
        for register in register_pins.get(net, []):
            x, y = registers[register]
            if abs(x - source[0]) + abs(y - source[1]) > beyond:
                raise FitError(f"{cell['cell']} drives register {register} {abs(x - source[0]) + abs(y - source[1]):.1f} um "
                               "away; a patch output is not buffered")
        if not far:
            continue
        centre = (source[0], source[1])
        choices = sorted((BUFFER_KINDS.index(kind), abs(x - centre[0]) + abs(y - centre[1]), name)
                         for name, (kind, x, y, _) in spares.items() if kind in BUFFER_KINDS and name not in used)
        if not choices:
            raise FitError(f"no free spare buffer for the far loads of {cell['cell']}")
        _, distance, name = choices[0]
        used.add(name)
        kind, x, y, module = spares[name]
        buffered = f"{net}_buffered"
        for other, pin, _ in far:
            other["pins"][pin] = buffered
        buffers.append({"cell": f"{cell['cell']}_buffer", "kind": kind, "spare": name, "module": module,
                        "place_um": [round(x, 3), round(y, 3)], "anchor_um": [round(value, 3) for value in centre],
                        "distance_um": round(distance, 3), "register": None, "register_distance_um": None,
                        "pins": {"A": net, "Y": buffered}})
        print(f"spare_fit: {name} ({kind}) buffers {len(far)} loads of {cell['cell']} ({cell['kind']}) "
              f"more than {beyond:.0f} um away")
    return buffers


def write_map(args, graph, rows, spares, anchors, registers, port_registers, port_pins):
    """Spare, pins and nets of every patch cell, and the layout's register pin behind each port."""
    module = graph.module
    port_of = {}
    for port in module.ports:
        for bit in module.bits(port):
            port_of.setdefault(graph.port_net(bit), []).append(bit)
    ports = {}
    for bit, (register, pin) in sorted(port_pins.items()):
        entry = {"direction": module.directions[re.sub(r"\[\d+\]$", "", bit)],
                 "register": register, "pin": pin, "net": graph.port_net(bit)}
        if pin.startswith("NET:"):
            entry["pin"], entry["layout_net"] = "NET", pin[4:]
        ports[gn.display_name(bit)] = entry
    cells = []
    for index, spare, distance, _ in sorted(rows, key=lambda row: graph.name(row[0])):
        kind, sx, sy, spare_module = spares[spare]
        served = sorted({name for net in graph.instance_pins[index].values()
                         for bit in port_of.get(net, []) for name in port_registers.get(bit, [])})
        nearest = min((abs(registers[name][0] - sx) + abs(registers[name][1] - sy), name) for name in served) \
            if served else (None, None)
        cells.append({"cell": graph.name(index), "kind": kind, "spare": spare, "module": spare_module,
                      "place_um": [round(sx, 3), round(sy, 3)], "anchor_um": [round(value, 3) for value in anchors[index]],
                      "distance_um": round(distance, 3),
                      "register": nearest[1], "register_distance_um": None if nearest[0] is None else round(nearest[0], 3),
                      "pins": {pin: net for pin, net in sorted(graph.instance_pins[index].items())}})
    nets = sorted({net for index in range(len(graph.instances)) for net in graph.instance_pins[index].values()})
    buffers = buffer_far_loads(graph, rows, spares, registers, ports, cells, args.buffer_beyond)
    nets = sorted(set(nets) | {cell["pins"]["Y"] for cell in buffers})
    cells += buffers
    constants = [net for net in nets if net.startswith("#")]
    if constants:
        raise FitError(f"patch pins on constants ({', '.join(constants)}): the change must use a spare's tie")
    document = {"generated_by": "scripts/spare_fit.py --map", "patch": args.patch, "ports_file": args.ports,
                "layout": args.def_file, "ports": ports, "cells": cells,
                "nets": {"from_layout": sorted({entry["net"] for entry in ports.values() if entry["direction"] == "input"}),
                         "new": sorted(set(nets) - {entry["net"] for entry in ports.values() if entry["direction"] == "input"})}}
    with open(args.map, "w") as out:
        json.dump(document, out, indent=1)
        out.write("\n")
    print(f"spare_fit: map of {len(cells)} spares written to {args.map}")


def rst_table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[item] for item in header]
    widths = [max(len(str(item)) for item in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fit a patch netlist onto the spare cells of a layout.")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF with the spares")
    parser.add_argument("--patch", required=True, help="patch netlist of spare kinds")
    parser.add_argument("--ports", required=True, help="lines 'port direction register' of the patch's ports")
    parser.add_argument("--max-distance", type=float, help="um from anchor to spare (default: the plan's bound)")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the platform's)")
    parser.add_argument("--rst", help="tables for the run record")
    parser.add_argument("--buffer-beyond", type=float,
                        help="with --map, put a spare buffer before the loads of a weak cell that lie farther (um)")
    parser.add_argument("--netlist", help="the layout's netlist, for ports given by a query of their function")
    parser.add_argument("--map", help="JSON map of the fit for a metal-only change (needs REGISTER/PIN ports)")
    args = parser.parse_args()

    try:
        plan, kinds, plan_modules = read_plan(args.plan)
        bound = args.max_distance
        if bound is None:
            if "distance_bound_um" not in plan:
                raise FitError(f"{args.plan}: no 'distance_bound_um', and no --max-distance")
            bound = float(plan["distance_bound_um"])
        layout = read_layout(args.def_file)
        module = gn.read_verilog(args.patch)
        graph = gn.Graph(module, gn.read_lef(args.lef or gn.default_lef_files()))

        spares = {}
        for name, (master, x, y) in layout.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_RE.match(name)
            if not match:
                raise FitError(f"{args.def_file}: {name} is not named spare_<module>_<n>")
            if match.group("module") not in plan_modules:
                raise FitError(f"{args.def_file}: {name} belongs to no module of the plan")
            if x is None:
                raise FitError(f"{args.def_file}: {name} is not placed")
            spares[name] = (master, x, y, match.group("module"))
        if not spares:
            raise FitError(f"{args.def_file}: no spare cells")
        registers = {name: (x, y) for name, (master, x, y) in layout.items()
                     if gn.is_flop(master) and name not in spares}
        unplaced = sorted(name for name, (x, _) in registers.items() if x is None)
        port_pins = {}
        queries = {}
        port_registers = read_ports(args.ports, module, registers, port_pins, queries)
        if queries:
            resolve_queries(args, queries, port_registers, port_pins, registers, layout)
        if args.map:
            bare = sorted(gn.display_name(bit) for bit in port_registers if bit not in port_pins)
            if bare:
                raise FitError(f"{args.ports}: a map needs REGISTER/PIN for every port; none for {', '.join(bare)}")
        named = sorted({name for names in port_registers.values() for name in names if name in unplaced})
        if named:
            raise FitError(f"{args.def_file}: registers {', '.join(named[:5])} are not placed")
        anchors, sources = anchors_of(graph, port_registers, registers, set(plan_modules.values()))
        rows = fit(graph, anchors, spares, bound, plan_modules)
    except (FitError, gn.NetlistError, OSError) as error:
        print(f"spare_fit: cannot run: {error}")
        return 2

    kinds_rows = kind_table(graph, spares, rows)
    absent_modules = sorted(set(plan_modules) - {entry[3] for entry in spares.values()})
    used_modules = {}
    for _, spare, _, _ in rows:
        if spare:
            used_modules[spares[spare][3]] = used_modules.get(spares[spare][3], 0) + 1
    placed = [row for row in rows if row[1]]
    misses = [row for row in rows if not row[1]]

    # report
    print(f"spare_fit: patch {args.patch}, {len(graph.instances)} cells; layout {args.def_file}, "
          f"{len(spares)} spares in {len({entry[3] for entry in spares.values()})} modules; bound {bound:.1f} um")
    if absent_modules:
        print(f"spare_fit: plan modules with no spare in the layout: {', '.join(absent_modules)}")
    unplanned = sorted({kind for kind, *_ in spares.values()} - set(kinds) - {plan.get("tie")})
    if unplanned:
        print(f"spare_fit: spare kinds that the plan does not list: {', '.join(unplanned)}")
    kind_header = ("kind", "needed", "in layout", "used")
    for line in rst_table(kind_header, kinds_rows):
        print(line)
    cell_header = ("cell", "kind", "anchor (um)", "from", "spare", "module", "distance (um)")
    cell_rows = []
    for index, spare, distance, note in rows:
        x, y = anchors[index]
        cell_rows.append((graph.name(index), graph.cell(index), f"{x:.1f} {y:.1f}", sources[index],
                          spare or "-", spares[spare][3] if spare else "-",
                          f"{distance:.1f}" if spare else note))
    for line in rst_table(cell_header, cell_rows):
        print(line)
    modules_line = ", ".join(f"{name} ({count})" for name, count in sorted(used_modules.items()))
    print(f"spare_fit: modules used: {modules_line or 'none'}")
    if placed:
        farthest = max(placed, key=lambda row: (row[2], graph.name(row[0])))
        print(f"spare_fit: farthest: {graph.name(farthest[0])} on {farthest[1]} at {farthest[2]:.1f} um")
    if misses:
        for index, _, _, note in misses:
            print(f"spare_fit: missing {graph.cell(index)} for {graph.name(index)}: {note}")
        short = {}
        for index, _, _, _ in misses:
            short[graph.cell(index)] = short.get(graph.cell(index), 0) + 1
        kinds_short = ", ".join(f"{count} {kind}" for kind, count in sorted(short.items()))
        print(f"spare_fit: NO FIT: {len(misses)} of {len(rows)} cells have no spare of their kind within "
              f"{bound:.1f} um ({kinds_short})")
    else:
        print(f"spare_fit: FIT: {len(rows)} of {len(rows)} cells on spares of their kind within {bound:.1f} um")

    if args.map:
        if misses:
            print(f"spare_fit: no map written, because the patch does not fit")
        else:
            try:
                write_map(args, graph, rows, spares, anchors, registers, port_registers, port_pins)
            except (FitError, OSError) as error:
                print(f"spare_fit: cannot write the map: {error}")
                return 2

    if args.rst:
        with open(args.rst, "w") as out:
            lines = rst_table(kind_header, kinds_rows) + [""]
            lines += rst_table(cell_header, cell_rows) + [""]
            lines.append(f"Modules used: {modules_line or 'none'}.")
            out.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
