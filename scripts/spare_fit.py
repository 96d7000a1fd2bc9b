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


def read_ports(path, module, registers):
    """Port bit -> sorted register names, from lines 'port direction pattern'."""
    if not os.path.isfile(path):
        raise FitError(f"missing ports file {path}")
    bits_of = {port: module.bits(port) for port in module.ports}
    port_registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise FitError(f"{path}:{number}: unparsed line: {line.strip()}")
            port, direction, pattern = words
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
            for bit in bits:
                port_registers.setdefault(bit, set()).update(found)
    missing = [bit for port in module.ports for bit in bits_of[port] if bit not in port_registers]
    if missing:
        raise FitError(f"{path}: no register given for port {', '.join(gn.display_name(bit) for bit in missing)}")
    return {bit: sorted(names) for bit, names in port_registers.items()}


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
        port_registers = read_ports(args.ports, module, registers)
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

    if args.rst:
        with open(args.rst, "w") as out:
            lines = rst_table(kind_header, kinds_rows) + [""]
            lines += rst_table(cell_header, cell_rows) + [""]
            lines.append(f"Modules used: {modules_line or 'none'}.")
            out.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
